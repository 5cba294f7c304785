# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

set clk_period 8.695
set axi_period 17.39
set port_share ""

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Functional mode: scan and BIST off, reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
