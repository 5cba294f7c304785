.. ============================================================================
.. integration.rst : notes for chip integration of Matadi-SAS
.. ============================================================================

=====================================
Matadi-SAS Integration Notes
=====================================

1 Placement in the Processor
============================

Matadi-SAS sits between the range compressor and the multilook detector. The
range compressor's output buffer takes the notch in the upper-right corner of
the block's L-shaped outline, so the input stream enters on the notch's inner
vertical edge. The look output leaves on the bottom edge toward the detector,
and the AXI4-Lite port, clocks, resets and test pins use the left edge. The
outline, pin sides and tap positions are given in the floorplan description.

2 Clocks
========

The chip must deliver ``clk`` and ``s_axi_aclk`` from one clock unit, with
``s_axi_aclk`` divided by two from ``clk`` and the rising edges aligned at the
block's ports. The paths between the two clocks are timed as synchronous
paths, and they keep 0.15 ns of hold margin beyond the 0.05 ns hold
uncertainty. The chip must therefore hold the skew between the two clock
ports, at every corner, within 0.15 ns. There is no synchronizer between the
two domains, so clocks from independent sources are not allowed.

In scan shift both clocks run at 25 MHz. In memory BIST the clocks run as in
functional mode.

3 Resets
========

``rst_n`` and ``s_axi_aresetn`` are active low and may be asserted and
released independently. Each is released inside the block through a
two-stage synchronizer in each clock domain. The chip must assert either
reset alone only right after a rising edge of ``s_axi_aclk``, and within
5.5 ns of that edge, so that the AXI ready signals fall 9.5 ns before the
next AXI clock edge. Both resets are timed as inputs of ``s_axi_aclk``.

After a core reset, software must write TILES and push the queue entries
before it sets CTRL.ENABLE. Input samples are refused until then.

4 Software Sequence
===================

The normal sequence for a stream of bursts is as follows.

1. Write TILES with the number of tiles per burst.
2. Push one QUEUE entry (centroid and azimuth start) for each of the next
   bursts, up to four ahead.
3. Set CTRL.ENABLE.
4. Push the entry of each later burst before that burst's first window pass,
   and poll STATUS.QUEUE_COUNT to keep the queue from overflowing.

A burst whose entry has not been pushed waits at its first window pass, and
the input stream then stalls once both tile buffers are full.

5 Test
======

``test_mode`` selects scan and bypasses the reset synchronizers. Scan has 16
chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 is clocked by
``s_axi_aclk`` and the others by ``clk``. Scan shift runs with
``test_mode`` and ``scan_en`` high at 25 MHz.

Memory BIST is started by raising ``mbist_en`` with ``test_mode`` low. The
block holds its functional logic in reset and refuses AXI transfers while BIST
runs. ``mbist_done`` rises after 5,120 accesses and a few cycles of
synchronization, and ``mbist_fail`` reports a miscompare. Lowering
``mbist_en`` ends BIST and acts as a core reset.

Scan observes none of the functional macro inputs, and BIST uses the macros'
second port, so the logic that drives the functional macro inputs is tested
by neither.

6 Power
=======

Supply enters from the chip grid at five TopMetal2 taps per rail, three on
the bottom edge and two on the left edge. The IR-drop limit of 24 mV (2%)
on each rail is the block's own share of the chip's drop budget. The drop in
the chip grid up to the taps adds to it and must be budgeted at the chip
level.
