.. ============================================================================
.. place_7.rst : outline at one butterfly and the bank column
.. ============================================================================

================================================
Run Record: Outline at One Butterfly
================================================

1 Cause
=======

At BUTTERFLIES = 1 the outline of run 6, sized for two butterflies, gave
49.9% utilization over the L instead of 53%. The width of that outline was
bound by the bottom band, which held bank set S, the engine and bank set L
side by side (1,968.96 um). The arm's height fixes the box's height at
2,189.69 um, so 53% needs a core 1,869.60 um wide.

2 Fix
=====

Both bank sets stand in one column, which needs one bank's width, and the
engine takes the rest of the band. Runs 7 to 14 went through the flow to
detailed placement at the new outline, each followed by a global route of
the placed design with the flow's layer adjustments, and each changed one
thing after reading the worst paths, the congestion report and the picture.
The following table gives the figures. The markers are gcell edges that the
congestion report lists as over capacity, in all the macro channels and in
the whole core.

===  ===============================================  ========  ========  ========  ========
Run  Change                                           WNS (ns)  TNS (ns)  Channels  Core
===  ===============================================  ========  ========  ========  ========
7    column at the left edge, store region at right   +0.574    0.000     2,058     9,405
8    bank channels 100 um, left pins below column     +0.733    0.000     1,783     8,212
9    routability-driven global placement              +0.606    0.000     1,900     7,788
10   channels capped at 35% cell density              -1.795    -6.760    2,123     20,000
11   store region at 65% instead of 55%               +0.572    0.000     1,849     6,822
12   column at the right edge, store region at left   +0.548    0.000     1,720     7,534
13   column one channel from the right edge           +0.572    0.000     1,739     4,377
14   placement density 0.55 instead of 0.65           +0.601    0.000     1,612     4,823
===  ===============================================  ========  ========  ========  ========

Run 7 met timing at once, but the store's region filled the band's right
side, and the engine crowded into the bank channels, where its own wires
met the banks' buses at the channel mouths. The pins above the column in
run 7 also sent wires across it, which only its channels can cross, so run
8 put all left-edge pins below it. The density caps of run 10 emptied the
channels and packed the engine into the stretch beside the column, and
were dropped. Run 12 moved the column under the notch and the store under
the corner-turn macros, which gave the engine the middle of the band, and
run 13 opened the right end of every bank channel. Run 10's core count is
the report's limit of 20,000 markers.

3 Result
========

The bank channels of the middle pairs (above ``u_bank_l2`` and
``u_bank_s0``) stay over capacity at both mouths. The congestion report of
run 14 names the engine's capture registers and the buffers of the bank
read data there. Each bank output feeds the engine's capture register, the
memory BIST compare and, for set L, the look buffer, and the BIST compare
gathers one bit of all eight banks into one register, so the read data leave
each channel up to three times. The layout of run 14 was kept for the
record of the store region.
