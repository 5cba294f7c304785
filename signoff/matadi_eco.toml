# ==============================================================================
# matadi_eco.toml : sign-off configuration of release 1.2, the ECO of the
#                   queue's fullness on the routed layout of release 1.1
# ==============================================================================

# The same locked limits and the same modes, macros, scan, crossings and
# power load as signoff/matadi.toml. The design description is the patched
# copy that make eco-src writes, the reference netlist is the patched RTL
# synthesized as release 1.1 was, and the layout is the ECO's.

name    = "matadi_eco"
include = "signoff/matadi.limits.toml"
design  = "build/eco/design.json"
patience = 3

related_clocks = [["clk", "s_axi_aclk"]]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/8_eco.def"
gds   = "build/eco/8_eco.gds"

# ------------------------------------------------------------------------------
# Frozen from release 1.1
# ------------------------------------------------------------------------------

# The ECO starts from the final layout of release 1.1 and may change only
# the logic of the queue's full output. Ports, pin shapes and order, outline,
# clock tree and the place of every cell stay as they were. The new gate
# takes the place of one fill cell, which the placement check does not count
# as a cell of the design, so no cell is listed as an exception.
[frozen]
start  = "build/flow/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets: a patch of more than 50 cells either way would copy
# unchanged logic along, and no cell of release 1.1 moves.
[[goal]]
figure = "cells_added"
max    = 50

[[goal]]
figure = "cells_removed"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the resets reach the clear pins directly in scan shift and capture"

# mbist_en has no entry. Case analysis holds it in the functional and BIST
# modes and the SDC times it against clk at its port budget, so no crossing
# starts from it. Its two-stage synchronizer serves a chip test controller
# on another clock.

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The supply sources are the ten TopMetal2 taps of the locked limits, which
# flow/taps.tcl repeats for the layout. The workload is named by its
# plusargs, since the bench runs of the patched copy read their vectors from
# the copy.
[power]
mode     = "func"
workload = "+test=workload +cases=build/eco/src/tests/cases"

# Each macro at 1.25 times its largest access energy in the typical Liberty,
# one access per 115 MHz cycle, on top of the simulated activity. The values
# are printed by scripts/macro_power.py --toml.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 13.14
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist  = 8.17
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 5.42
