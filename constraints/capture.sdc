# ==============================================================================
# capture.sdc : scan capture mode constraints
# ==============================================================================

set clk_period 40.0
set axi_period 40.0
set port_share 0.25

# Scan capture: the tester holds test_mode high and scan_en low, and pulses
# clk and s_axi_aclk once each from the same tester edge, 40 ns apart as in
# shift. Both clocks are therefore created with the same period and the same
# rising edge at time zero, so that every path between them is timed from
# one pulse to the next, as on the tester. The reset synchronizers stay
# bypassed and the functional data paths into every flop are live. The test
# enable of every clock gate is scan_en, which is low here, so each gate
# follows its functional enable and the paths into those enables are timed.
# The memory test stays off.
set case_values {
    test_mode    1
    scan_en      0
    mbist_en     0
}

source constraints/common.sdc
