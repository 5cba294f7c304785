.. ============================================================================
.. place_32.rst : spare-cell clusters in the placement, runs 31 and 32
.. ============================================================================

=================================================
Run Record: Spare Cells in the Placement
=================================================

1 Cause
=======

A later fix of the logic is to be made on the metal and via masks alone, so
the layout must carry unused gates near the logic that such a fix is likely
to touch. The floorplan description, section 8, derives the number and mix
of the spare cells from that logic and plans 1% to 2% of the standard-cell
area.

2 Changes
=========

A new stage after the first global placement, ``flow/spares.tcl``, places
the clusters. It finds the registers of each control unit by name, splits
them into equal shares along their longer spread and puts a cluster at the
centre of each share, moved to the nearest place where a cluster fits. It
then fills a 200 um grid over the standard-cell area with further clusters,
skipping points within 100 um of a cluster already placed. A cluster never
stands in a macro channel's region, within 20 um of a macro, in the notch or
off the rows. The places are found by query of the macros, the regions, the
placement blockages and the rows. A cluster in the exponent store's region
joins the region, 17 of them in run 32.

Each cluster's gates are tied low by its own tie cells, the control
clusters' flip-flops have their reset tied high, and no output is connected.
The gates and tie cells and their nets are marked do-not-touch at once, so
repair, resizing and buffer removal leave them alone. The flip-flops are
marked after the clock tree is built (``flow/grt.tcl``). The flip-flops are
plain ``sg13g2_dfrbpq_1`` cells, which the scan swap, made before this
stage, never sees, and which the stitching skips, since it takes scan
flip-flops only.

The first run named each tie cell and its net alike, and the sign-off's
netlist reader stopped on the clash (equiv, "a signal with the same name
was already created"). The nets are now named ``spare_NN_tied_lo_K``.

3 Results
=========

The following table gives the placement figures of run 32. Run 31 had the
same spares in the same places, and differs only in the reset branch
of the clock-tree stage (closure record Release 1.3 Layout, section 3).

=========================================  ======================================
Figure                                     Run 32
=========================================  ======================================
Starting utilization, floorplan, judged    53.19% over the L, without spares
                                           (own check ``utilization``, PASS)
Spare clusters                             44, 16 beside control logic, 28 on
                                           the grid
Spare cells                                1,044, of them 236 tie cells and 16
                                           flip-flops
Spare area                                 9,522 um2
Share of the floorplan's cell area         1.41% of 675,621 um2
Share of the placed cell area              1.24% of 769,166 um2 (``6_dpl``)
Share of the final cell area               1.17% of 817,240 um2 (``8_final``)
Utilization after placement                55.99% without spares, 56.27% with
Utilization of the final layout            57.42% without spares, 57.71% with
Legalization move of a spare               2.2 um mean, 12.0 um at most
Move of a spare after placement            2.4 um at most, to the final DEF
=========================================  ======================================

The spare-cell list of the final layout gives each cell's nearest unit. By
cell, 397 spares lie nearest to the exponent store, 336 to the engine, 106
to the look buffer, 77 to the queue, 46 to the corner turn, 42 to the AXI
slave and 26 to the register file, and the rest to the reset and BIST
synchronizers and the memory test controller. The map below shows the
clusters over the macros (grey), the regions (blue outlines) and the notch
(dark), with the control clusters in green.

.. image:: img/spares_32.png
   :width: 300
   :alt: Spare clusters of run 32

4 Checks
========

``make check-spares`` reads the placed DEF and the flow settings. It counts
the clusters against the control clusters of the settings, checks each
cluster's mix, that there is one flip-flop in each control cluster, that
the spare area lies within 1% to 2% of the other standard cells, that every
spare input is on a tie cell of its own cluster of the right level, with
eight loads at most, and that every spare output is open. On run 32 it
passed with no fault. ``make check-spares-bad`` plants two bad copies of the
placed DEF, which must fail with their own fault:

.. code-block:: text

   check_spares: planted missing on spare_00_nand2_1_4
   FAULT mix spare_00: 2 sg13g2_nand2_1, 3 expected
   check_spares: planted floating on spare_00_nand2_1_4
   FAULT input spare_00_nand2_1_4/A: floating, tied to sg13g2_tielo expected

Both are part of ``make ci-flow``. The final flow step runs the same check
on the final DEF and writes the spare-cell list.

Not checked: the check does not look at the clusters' places against the
regions and macros, which the placement script alone keeps, nor at the
spare flip-flops' absence from the scan chains, which the floorplan check's
chain trace and the scan shift check cover only in that they find every
chain at its listed length.
