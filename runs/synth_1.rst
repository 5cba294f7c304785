.. ============================================================================
.. synth_1.rst : cell count and area at both butterfly counts
.. ============================================================================

==============================================
Run Record: Synthesis at BUTTERFLIES = 1 and 2
==============================================

1 Result
========

The RTL at commit 83da805 was synthesized at the slow corner with the
functional constraints, once for each setting of BUTTERFLIES
(``make synth-sizes``). The cell counts and areas are given in the following
table. The cell area is the synthesized area less the 1,103,298 um2 of the
14 macros, with plain flip-flops, before the scan swap.

=============  ========  ==========  ====================  ===============
BUTTERFLIES    Cells     Registers   Area with macros      Cell area
=============  ========  ==========  ====================  ===============
1              31,719    6,748       1,681,039 um2         577,741 um2
2              40,655    7,325       1,790,305 um2         687,007 um2
=============  ========  ==========  ====================  ===============

The second butterfly adds 8,936 cells and 109,266 um2, about 16% of the cell
area. The setting of 1 is nearer the specification's 31,000 cells, but it
meets the limit of 2,100 cycles per range bin only with a pass latency of 8
cycles or less. Which setting meets the throughput limit was not measured
here, since no workload run of the testbench was available. The floorplan was
sized at 2, the planned setting, which is the larger of the two, so the
outline also holds the setting of 1 at a lower utilization (about 50%).

2 Notes
=======

The synthesis estimate missed the clock by 0.32 ns at 1 and 0.40 ns at 2,
on the path from ``s_axi_aresetn`` into the register file's
clear pins, which the constraints bound by one AXI period as an asynchronous
release into a synchronizer. The estimate does not take that bound, and the
placed timing of run 6 meets the bound with 7.5 ns to spare.
