.. ============================================================================
.. place_1.rst : corner-turn macros paired by the read select
.. ============================================================================

====================================================
Run Record: Corner-Turn Pairs by the Read Select
====================================================

1 Failure
=========

Run 1 placed the four 512x64 macros of the corner turn as two facing pairs in
the order of their indexes, macros 0 and 1 in the lower pair and 2 and 3 in
the upper one. After detailed placement the worst setup slack was -1.657 ns,
and the ten worst paths all started at a corner-turn macro. The worst path is
excerpted below from the placement's timing report.

.. code-block:: text

   Startpoint: u_corner_turn.g_tile[1].u_tile.u_macro
   Endpoint: u_engine.tile_capture[96]$_DFF_P_
      6.677    6.677 v u_corner_turn.g_tile[1].u_tile.u_macro/A_DOUT[32]
      0.070    6.747 ^ rebuffer16475/Y (sg13g2_inv_8)
      ...
      2.157    9.181 ^ _27206_/Y (sg13g2_a22oi_1)
      0.484    9.665 v _27207_/Y (sg13g2_inv_8)
               8.008   data required time
              -1.657   slack (VIOLATED)

2 Diagnosis
===========

The corner turn selects each output word between two macros before the
engine captures it: ``tile_rd_data_0`` between macros 0 and 2 and
``tile_rd_data_1`` between macros 1 and 3, by ``read_pair``. With the pairs
in index order, the two inputs of every select lay in different pairs about
460 um apart, and the select gate drove 0.22 pF of wire towards the capture
register in the engine (slew 2.9 ns). The macro's own clock-to-output of
6.68 ns leaves about 1.3 ns for that.

3 Fix
=====

The facing pairs follow the select, macros 0 and 2 in the lower pair and 1
and 3 in the upper one (``tile_pairs`` in the flow settings). Both inputs of
each select then reach the same channel. The following table compares the
two runs.

=====  ===============  ========  ========  ========
Run    Lower, upper     WNS (ns)  TNS (ns)  Hold
=====  ===============  ========  ========  ========
1      0 1, 2 3         -1.657    -2.625    -0.596
2      0 2, 1 3         +0.601    0.000     -0.602
=====  ===============  ========  ========  ========

4 Open Points
=============

The select still stands between the macro and its capture register, which the
engine holds, against the plan that every macro output is captured beside its
pins with no logic in between. A capture register per macro inside the
corner turn, ahead of the select, would remove that logic from the macro's
path. No picture was kept of run 1.
