# ==============================================================================
# bist.sdc : memory BIST mode constraints
# ==============================================================================

set clk_period 8.695
set axi_period 17.39
set port_share ""

# Memory BIST at speed: scan off, the BIST controller drives the macros.
set case_values {
    test_mode    0
    scan_en      0
    mbist_en     1
}

source constraints/common.sdc
