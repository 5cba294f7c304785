# ==============================================================================
# matadi_125.limits.toml : limits of the 125 MHz speed grade
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 31000                      # planned size; synthesis may reach 1.5 times

[limits]
ir_drop_pct = 2.0                  # 24 mV of 1.2 V, 21.6 mV of 1.08 V, on VDD and on VSS

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Static drop is judged at the slow corner, where the specification states
# its targets. Supply taps from the chip grid, fixed at RTL freeze: three on
# the bottom edge and two on the left edge for each rail, {layer, x, y} in um.
[power]
corner = "slow_1p08V_125C"
sources.VDD = [["TopMetal2",  283.46,   26.34],
               ["TopMetal2",  944.88,   26.34],
               ["TopMetal2", 1606.30,   26.34],
               ["TopMetal2",    3.00,  746.34],
               ["TopMetal2",    3.00, 1766.34]]
sources.VSS = [["TopMetal2",  283.46,   56.34],
               ["TopMetal2",  944.88,   56.34],
               ["TopMetal2", 1606.30,   56.34],
               ["TopMetal2",    3.00,  776.34],
               ["TopMetal2",    3.00, 1796.34]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 8.0               # 125 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["s_axi_aclk"]
modes          = ["func", "bist"]
period_ns      = 16.0              # 62.5 MHz, divided from the core clock
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk", "s_axi_aclk"]
modes          = ["shift", "capture"]
period_ns      = 40.0              # scan shift and capture at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "s_axi_aclk"]
driver = "sg13g2_buf_8"

# The stream, AXI and core reset budgets stay in ns as at 115 MHz. The
# neighbours' clock-to-output and setup times do not shrink with the period.
[[timing.port]]
name      = ["in_*"]               # input stream
modes     = ["func", "bist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["out_*"]              # look output
modes     = ["func", "bist"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["s_axi_*"]            # AXI4-Lite
modes     = ["func", "bist"]
input_ns  = [0.0, 9.5]
output_ns = [0.0, 9.5]

# The core reset is asserted at most 5.5 ns after a rising edge of
# s_axi_aclk, and its assertion must reach the AXI ready outputs within the
# same AXI period.
[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "bist"]
input_ns  = [0.0, 5.5]

[[timing.port]]
name       = ["*"]                 # test and BIST pins at speed
modes      = ["func", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]                 # every port in scan shift and capture
modes      = ["shift", "capture"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 30.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_bin"    # FIGURE cycles_per_bin of the workload run
max    = 2100

[[goal]]
figure = "die_area_um2"            # frozen L outline, 1,889.76 x 2,215.08 um box
max    = 4186000
