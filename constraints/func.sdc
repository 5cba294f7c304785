# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

set clk_period 8.695
set axi_period 17.39
set port_share ""

# Functional mode: scan and BIST off, reset synchronizers in use.
set case_values {
    test_mode    0
    scan_en      0
    mbist_en     0
}

source constraints/common.sdc
