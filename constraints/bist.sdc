# ==============================================================================
# bist.sdc : memory BIST mode constraints
# ==============================================================================

set clk_period 8.695
set axi_period 17.39
set port_share ""

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Memory BIST at speed: scan off, the BIST controller drives the macros.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]
