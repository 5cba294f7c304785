# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

set clk_period 40.0
set axi_period 40.0
set port_share 0.25

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Scan shift: clock gates open, reset synchronizers bypassed, chains shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
