.. ============================================================================
.. place_19.rst : channel regions and one tie cell a load
.. ============================================================================

=================================================
Run Record: Channel Regions and Tie Cells
=================================================

1 Cause
=======

Run 17 left 1,180 overflowing gcell edges in the macro channels and 2,868 in
the whole core at the global route of the placed design, most of them at the
mouths of the channels above ``u_bank_l2`` and ``u_bank_s0`` and of the lower
corner-turn channel. The macros block Metal1 to Metal4, so every wire of a
channel leaves it at one of its two ends, and the placement had filled the
bank channels with logic of the engine, whose nets then all had to leave.

2 Changes
=========

Each of the six channels between facing macros, two in the arm and four in
the bank column, now has a region that holds only the cells that serve its
own pair. These are the wrappers with their memory test compare, the first
registers behind the macros' outputs with the read select in front of them,
and the registers and gates that drive only the pair's address and enables,
found by tracing back from the macro pins. The regions hold 613 to 734 cells
each in run 21. Repair cells that land in a region join it before
legalization, as in the exponent store's region.

Synthesis leaves two tie cells, which fed 6,921 constant inputs, among them
the clear pins of the capture registers that have no reset and the macros'
bit masks. The repair buffered each into a tree to the fanout limit, which
strung buffers across the arm between the two corner-turn channels and along
its left edge. Each load now gets a tie cell of its own before the global
placement, 6,921 cells of 7.3 um2, and utilization over the L rises from
53.6% to 54.5%.

3 Runs
======

Each run below went through the flow of run 17 with the changes named, and
was judged by the global route of the placed design with the adjustments of
that flow. The following table gives the overflowing gcell edges and the
worst setup slack after placement and after the global route.

===  ========================================  ========  ========  ========  ========
Run  Change                                    Channels  Core      WNS (ns)  GRT (ns)
===  ========================================  ========  ========  ========  ========
17   none                                      1,180     2,868     +0.578    +0.319
19   regions of the four bank channels         129       710       +0.691    +0.697
20   as 19, one tie cell a load                114       337       +0.592    +0.647
21   as 20, regions of the two tile channels   0         92        +0.684    +0.588
22   as 21, store region 60 um narrower        1         144       +0.664    +0.624
===  ========================================  ========  ========  ========  ========

Run 22 narrowed the exponent store's region by 60 um, to widen the strip of
the engine between the region and the bank column, where the remaining
overflow lies. The core overflow rose, so the change was not kept. The
outline, the macro positions and the taps did not change in any run, and the
bank channels keep their 100 um.

4 Result
========

Run 21 leaves no overflow in any channel. Its 92 overflowing gcell edges in
the core are upright and lie beside the bank column, between x 800 and
1,000 um, where the wires of the four bank channels turn towards the engine,
and each exceeds the adjusted capacity by one to three tracks, with free
tracks left under the adjustments. The route of the routing stage, with the
clock trees, the macro diodes and the hold buffers, is recorded in the run
record of the first routed layout.
