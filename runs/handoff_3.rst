.. ============================================================================
.. handoff_3.rst : hand-off views of run 32 and their checks
.. ============================================================================

=====================================================
Run Record: Hand-off Views of Release 1.3
=====================================================

1 Result
========

``make handoff-views`` wrote the hand-off views of run 32 into
``build/handoff``: the GDS, the abstract LEF, the netlist, the SPEF of the
slow, typical and fast corners, the Liberty of each of the four modes at
each of the three corners and the SDC of each mode, every view in a layout
session of its own. ``make handoff-check`` then compared them with the
final layout, and ``make handoff-check-bad`` ran each comparison on its bad
inputs. Both ended with exit 0 after the fix of section 2. The following
table gives the figures.

==========================================  ==========================================
Check                                       Run 32
==========================================  ==========================================
Liberty against flat timing, no drivers     24 comparisons passed, largest difference
                                            1.6 ps (slow), tolerance 5 ps
Liberty against flat timing, the            24 comparisons passed, largest difference
constraints' drivers                        2.2 ps (``out_tag[16]``, slow)
LEF against the layout and floorplan        PASS, 0 faults: L outline, obstructions,
                                            135, 42 and 74 pins by edge, ten taps
SPEF, slow, typ and fast                    PASS at each corner: 48,933 nets with their
                                            163,482 pins and 251 ports, each within
                                            25% or 2.5 fF, sums +1.75% over sign-off
==========================================  ==========================================

Seventeen nets of one pin and no wire are not in the SPEF: the outputs of
tie cells with no load, as in release 1.1. The spares' tie cells all carry
loads.

2 A Bad Input That Passed
=========================

``make handoff-check-bad`` failed on run 32 because one of its bad inputs
passed. The SPEF check's planted copy scales every capacitance of one net,
``u_corner_turn.g_tile[1].u_tile.bist_miss[0]``, by 1.5. On run 32 that net
holds 2.3 fF, so the change stayed within the check's absolute limit of
2.5 fF and the check passed the bad copy:

.. code-block:: text

   handoff-spef-bad: failed without the fault on the scaled net

The plant now adds 5 fF to the net as well as scaling it. A factor of 1.5
with 5 fF added exceeds both the 25% and the 2.5 fF limit on a net of any
size, so the bad input no longer depends on the layout. The check then
flagged the net:

.. code-block:: text

   FAULT slow net u_axi.core_up: in the DEF, not in the SPEF
   FAULT slow net u_corner_turn.g_tile[1].u_tile.bist_miss[0]: total 8.777 fF, sign-off 2.332 fF, difference +6.446 fF (+276.4 %), limit 2.500 fF

The other bad inputs failed as before: the functional slow Liberty with the
setup of ``in_valid`` 50 ps larger (two faults), the router's own abstract
(54 faults), the LEF without a VDD tap (3 faults), the slow SPEF against the
typical parasitics, and SPEF files that are absent, cut before the first
net, cut inside a net or hold a capacitance line without its value.

3 Not Checked
=============

The SPEF check compares each net's total capacitance, not its resistances
or coupling capacitances. The views were compared with flat timing of the
same database, not with a top-level design.
