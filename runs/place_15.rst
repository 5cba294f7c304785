.. ============================================================================
.. place_15.rst : exponent store in the band and the repair before legalization
.. ============================================================================

=========================================================
Run Record: Exponent Store Region and Repair Cells
=========================================================

1 Cause
=======

Run 4 held the exponent store in a region 2 mm wide and 0.3 mm tall and
missed by 3.608 ns on the read path from the engine's read address into the
store. The region held only the store's 3,658 named cells, so its read and
write multiplexers, which flat synthesis leaves unnamed, stayed outside it,
and the read multiplexer had to gather its inputs over the region's whole
width. Run 15 showed a second cause. With the region
at the band's upper left, limited to the band below the notch's edge, the
repair put 966 buffers inside the region, which legalization then moved out
by up to 386 um. The reset release from the memory BIST controller to the
corner turn's registers became a chain of 35 buffers and missed its
recovery check by 0.426 ns.

The write path from the corner turn in the arm was not the cause. The
corner turn registers the write enable, pulse and exponent before the store,
and in run 16 the worst path from these registers into the store has
+2.173 ns of slack, and the read path from ``u_engine.exp_rd_word`` to
``u_exponents.exp_rd_pulse_3`` +1.188 ns. So no register stage was added to
the RTL.

2 Fix
=====

The region now holds every cell that serves the store alone: its named
flip-flops and clock gates and every combinational cell whose outputs feed
only the store. It is sized for these cells at 55% of its area. Before each
legalization the repair cells that lie in the region join it. The repair
also works to a slew limit of 1.0 ns with 10% margins on slew and load,
where the cells' own limit of 2.5 ns had let a weak ``o21ai_1`` drive
0.14 pF at a slew of 2.15 ns at the outline of run 6, and it runs a second
time on the legal placement. The following table compares the runs.

=====  ==========================================  ========  ========  ========  ========
Run    Store region                                WNS (ns)  TNS (ns)  Channels  Core
=====  ==========================================  ========  ========  ========  ========
4      named flip-flops, 2 mm x 0.3 mm             -3.608    -17.754   not run   not run
14     own cells, reaching under the tile macros   +0.601    0.000     1,612     4,823
15     own cells, in the band only                 -0.426    -2.529    not run   not run
16     as run 15, repair cells join the region     +0.605    0.000     978       1,753
=====  ==========================================  ========  ========  ========  ========

3 Report Excerpt
================

The worst path of run 16 runs from a corner-turn macro into the memory
BIST compare, as excerpted below from the placement's timing report. The
tightest path between registers is the butterfly's multiplier stage from
``u_engine.aligned[45]`` to ``partial_low[45]``, at +0.621 ns.

.. code-block:: text

   Startpoint: u_corner_turn.g_tile[3].u_tile.u_macro
   Endpoint: u_mbist.tile_miss[25]$_DFF_PN0_
      6.809    6.809 ^ u_corner_turn.g_tile[3].u_tile.u_macro/A_DOUT[8]
               0.605   slack (MET)

The global route of run 16 is summarized below from its overflow report,
in overflowing gcell edges by area.

.. code-block:: text

   channel above u_bank_l0.u_macro                     7
   channel above u_bank_l2.u_macro                   507
   channel above u_bank_s0.u_macro                   302
   channel above u_bank_s2.u_macro                     2
   channel above u_corner_turn.g_tile[0]             160
   channel above u_corner_turn.g_tile[1]               0
   channel above u_look_buffer.g_out[0]                0
   channel above u_look_buffer.g_out[1]                0
   arm strip                                          19
   whole core                                       1753
   worst_slack_max 0.622

The overflow adds up to 4,355 tracks across and 180 upright. Every cell of
the store lies in the band, and none in the arm's strip.

4 Open Points
=============

Three channels still overflow, the two middle bank channels and the channel
of the lower corner-turn pair, so the requirement of no overflow in the
channels is not met. A register on each bank's read data in its channel,
ahead of the engine, the BIST compare and the look buffer, and a BIST
compare per bank rather than per bit across all banks, would let each
channel's data leave it once. These are RTL changes outside the layout.
Hold was not repaired, so the hold figures are before any clock tree.

The layout of run 16 is shown below, with the supply nets left out.

.. image:: img/place_16.png
   :width: 500
