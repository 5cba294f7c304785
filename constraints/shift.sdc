# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

set clk_period 40.0
set axi_period 40.0
set port_share 0.25

# Scan shift: clock gates open, reset synchronizers bypassed, chains shifting.
set case_values {
    test_mode    1
    scan_en      1
}

source constraints/common.sdc
