.. ============================================================================
.. place_6.rst : placed timing by unit and the early sign-off
.. ============================================================================

=================================================
Run Record: Placed Timing and Early Sign-Off
=================================================

1 Runs
======

Run 3 was the first run from the design description, with the outline and the
supply taps frozen. Run 5 took newer RTL and the platform's LEF views, the
same that sign-off reads. Run 6 spread the left-edge pins over both free
stretches of the edge, where run 5 had crowded them below bank set S. The
figures are compared in the following table.

=====  ========  ========  ========  ========================================
Run    WNS (ns)  TNS (ns)  Hold      Worst setup path
=====  ========  ========  ========  ========================================
3      -0.405    -0.405    -0.489    ``u_bank_l2`` to ``u_mbist.bank_miss``
5      +0.694    0.000     -0.454    not kept
6      +0.646    0.000     -0.435    ``g_tile[0]`` to ``u_mbist.tile_miss``
=====  ========  ========  ========  ========================================

All three runs meet the aim of a placed slack within 5% of the period
(-0.43 ns), run 3 by 25 ps.

2 Worst Paths by Unit
=====================

The worst setup slack of run 6 for each pair of start and end unit is given
in the following table.

==========  ===================  ===================  =============================================
Slack (ns)  From                 To                   Path
==========  ===================  ===================  =============================================
0.646       ``u_corner_turn``    ``u_mbist``          tile macro A_DOUT to ``tile_miss[6]``
0.678       ``u_engine``         ``u_engine``         window ``weight_held`` to ``partial_high``
1.179       ``rst_n``            ``u_reset_core``     recovery at the core reset synchronizer
1.624       ``u_mbist``          ``u_look_buffer``    ``func_release`` to a clear pin
5.728       ``u_mbist``          ``u_axi``            ``func_release`` to ``core_up``
==========  ===================  ===================  =============================================

The memory BIST compares each macro's output in the same cycle as the read,
through four levels of gates, into ``tile_miss`` and ``bank_miss``. In run 3
a bank macro's output (5.46 ns) took 3.0 ns through a weak buffer and a
four-input gate to ``bank_miss[54]``, and missed by 0.405 ns. A register on
the macro output ahead of the compare would give the compare its own cycle.
The window unit's multiplier stage from ``weight_held`` to ``partial_high``
is the tightest path between registers.

3 Early Sign-Off
================

``signoff run signoff/matadi.toml --early build/flow/6_dpl.def`` was first
run on the DEF of a run that still used the kit's technology LEF, and failed
to read it, because that LEF names the TopMetal via rules viaTop1Array and
viaTop2Array, which the platform's LEF that sign-off reads lacks. On the DEF
of run 5 it gave SIGNOFF PARTIAL, with lock, sdc (30 items), constrained (26
items) and exceptions (3 items) passed in every mode and corner, and
placement not applicable. It was not repeated on the DEF of run 6, whose
netlist and constraints are those of run 5.

4 Not Run
=========

No run built a clock tree, repaired hold, routed or extracted parasitics, so
the hold figures are before any tree and no overflow or DRC count exists.

The layout of run 6 is shown below, with the supply nets left out.

.. image:: img/place_6.png
   :width: 500
