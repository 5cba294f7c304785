# ==============================================================================
# bist_125.sdc : memory BIST mode constraints of the 125 MHz grade
# ==============================================================================

set clk_period 8.0
set axi_period 16.0
set port_share ""

# Memory BIST at speed: scan off, the BIST controller drives the macros.
set case_values {
    test_mode    0
    scan_en      0
    mbist_en     1
}

source constraints/common.sdc
