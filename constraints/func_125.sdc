# ==============================================================================
# func_125.sdc : functional mode constraints of the 125 MHz grade
# ==============================================================================

set clk_period 8.0
set axi_period 16.0
set port_share ""

# Functional mode: scan and BIST off, reset synchronizers in use.
set case_values {
    test_mode    0
    scan_en      0
    mbist_en     0
}

source constraints/common.sdc
