.. ============================================================================
.. eco_2.rst : revision 2, the metal-only change of run 42
.. ============================================================================

=====================================================
Run Record: Revision 2, a Metal-Only Change
=====================================================

1 Result
========

Revision 2 of the 125 MHz part sets STATUS.BUSY while the block holds any
tile or look, and reads ID 0x4D534102 (design review, section 6). It was
made on the final database of release 1.4 (run 42) with 8 of its spare
cells and new wiring on Metal1 to Metal4 alone: no cell was added,
removed, moved or resized, 24 nets were routed again, and the masks Via4,
Metal5 and the supply grid's four layers are those of release 1.4. The
following table gives the figures before and after, from the full sign-off
runs of release 1.4 (record Full Sign-Off of the 125 MHz Grade) and of
revision 2 (section 5).

=======================================  ==================  ==================
Figure                                   Release 1.4         Revision 2
=======================================  ==================  ==================
Cells added, removed, moved, resized     --                  0, 0, 0, 0
Spares used                              --                  8 gates, no tie cell
Nets routed again                        --                  24
Masks changed                            --                  Metal1 to Metal4,
                                                             Via1 to Via3
Setup slack, func and bist, slow         +0.167 ns           +0.167 ns
Setup slack, shift and capture, slow     +22.453 ns          +22.453 ns
Hold slack, every mode, fast             +0.068 ns           +0.068 ns
Setup slack at 115 MHz, slow             +0.862 ns           +0.862 ns
Static drop, VDD and VSS, slow           10.29, 10.55 mV     10.28, 10.54 mV
Power at the IR load, slow               149.9 mW            149.7 mW
Wire length, signal nets                 3,867,863 um        3,869,184 um
Wire length on Metal5                    919,992 um          919,992 um
Cells of the reference netlist           31,797              31,843
Router markers, DRC, LVS                 0, 0, clean         0, 0, clean
Mutants, all and control                 28 of 30, 19 of 20  28 of 30, 19 of 20
=======================================  ==================  ==================

2 The Change in Gates
=====================

``make eco-plan`` compared the next-state cones of the patched RTL's flat
netlist (``build/eco/1_synth_flat.v``, 31,857 cells from synthesis as for
release 1.4) with run 42's routed netlist on 32,768 random values of the
registers, macro outputs and inputs, with ``scan_en`` and ``test_mode``
low. Of 10,553 registers, outputs and macro inputs, exactly the three read
data registers of the register file differed:
``u_registers.read_data[0]``, ``[1]`` and ``[8]``. For each the plan tried
single pin edits in the gates that feed that register alone, nearest first,
and kept the first that gave the patched next state on every vector:

* ``read_data[0]``: pin D of ``_19339_`` (a NAND4 of the read value) takes
  its net ``_01324_`` ORed with ``_01322_``, the decode of the ID offset.
  The ID term of bit 0 is then masked at that gate.
* ``read_data[1]``: pin B2 of ``_19352_`` takes its net ``_01339_``, the
  read value of bit 1, ORed with ``_01322_``.
* ``read_data[8]``: pin A of ``rebuffer19994``, the inverter whose output
  carries the engine's busy into the STATUS read, takes its net ``_03162_``
  (the engine's busy, inverted) ANDed with the complement of the OR of the
  six register outputs that the patched cone reads and run 42's does not:
  ``u_corner_turn.waiting[0]``, ``[1]``, ``u_engine.looks_valid``,
  ``u_look_buffer.busy[0]``, ``[1]`` and ``u_look_buffer.out_valid``.

The nearer edit for bit 8, pin A1 of ``_19412_`` ORed with the six terms,
moves a pin off ``net19994``, whose wiring runs on Metal5; the plan skips
pins on the 5,646 nets with wiring on Via4 or above (section 3).

``eco/eco_connect.tcl`` took for each gate the nearest free spare of its
cell, outside the AXI slave's clusters ``spare_00`` and ``spare_01``, which
stand beside the ready flags: 806 spares were free there. The OR terms of
bit 8 form a chain from the term farthest from the load, each gate at the
register that it adds. The following table gives the spares used, with the
distance from each to the cell of the logic that it joins (the register of
its term, or the load pin's cell). No tie cell was left without loads.

=========================  ===============  ========  ========  ================================
Spare                      Cell             Cluster   Distance  Function
=========================  ===============  ========  ========  ================================
``spare_05_or2_1_12``      sg13g2_or2_1     05        16.4 um   bit 0: ``_01324_`` OR ID decode
``spare_03_or2_1_12``      sg13g2_or2_1     03        29.6 um   bit 1: ``_01339_`` OR ID decode
``spare_19_or2_1_13``      sg13g2_or2_1     19        16.1 um   ``out_valid`` OR ``busy[1]``
``spare_19_or2_1_12``      sg13g2_or2_1     19        23.9 um   OR ``busy[0]``
``spare_12_or2_1_13``      sg13g2_or2_1     12        34.0 um   OR ``looks_valid``
``spare_09_or2_1_12``      sg13g2_or2_1     09        79.6 um   OR ``waiting[1]``
``spare_09_nor2_1_9``      sg13g2_nor2_1    09        84.7 um   NOR ``waiting[0]``
``spare_09_and2_1_10``     sg13g2_and2_1    09        59.0 um   ``_03162_`` AND the NOR, into
                                                                ``rebuffer19994``
=========================  ===============  ========  ========  ================================

``make eco-cones`` found every cone of the changed netlist equal to the
patched netlist's on the same vectors, and release 1.4's netlist differing
in the three registers (``make eco-cones-bad``). The sign-off's equivalence
check proved the changed layout's netlist equal to the patched netlist, and
its rtl check matched it to the patched RTL (section 5).

3 Routing
=========

Each of the 24 changed nets gained or lost a pin: the 8 new gate outputs,
the 6 term registers' outputs, ``_01322_``, ``_01324_``, ``_01339_`` and
``_03162_``, and 6 tie nets of the clusters whose inputs the gates left.
None is among the 38 nets of the reset path to the AXI ready pins and of
the ready flags' clock, which the connect step traced and held. Every other
net was written into the router's DEF as special wiring of the same shapes,
which the router keeps as fixed metal. Of the changed nets, 21 have no
wiring on Via4 or above and were routed again whole; ``_01322_``, ``net8352``
(``out_valid``) and ``u_engine.looks_valid`` gained loads and have Metal5
wiring, which they kept, with a branch routed from their new pins to a
point on their own Metal3 or Metal4 wiring. The global route used Metal2 to
Metal4 with no overflow, and its 314 guide boxes held none on Metal5 or
above, read before detailed routing. The detailed route on Metal1 to Metal4
left no marker on the changed nets; it left 5 between held wires alone,
from their copy as special wiring, whose patches are whole rectangles there
(the spliced layout keeps the held nets' own wiring). The router's check of
the spliced layout found 0 markers and 0 antenna nets. Two clean builds gave the same
DEF.

Four approaches were run before this one; each was judged on the router's
markers and the masks:

1. Every changed net routed again whole. The four nets above (and
   ``net19994`` of the nearer bit 8 edit) have Metal5 and Via4 wiring, so
   Metal5 and Via4 changed.
2. Nets with Metal5 wiring kept it, with branches routed to one of their
   own pins: the branch's via overlapped the kept via on that pin (router
   markers Cut Short), and the kept wiring of ``net19994`` above its lost
   pin shorted with the new net on that pin.
3. Branches to a point on the kept wiring, and the lost pin's wiring cut
   back to the first Via4: no marker on the changed nets, but the router's
   check of the spliced layout found 7 dead ends on the Metal5 and Metal4
   stub of ``net19994``, which the sign-off's routing check counts.
4. No pin moved off a net with Metal5 wiring: the bit 8 edit moved one gate
   earlier, which needs an AND gate and a NOR in place of an OR. This is
   the change above.

The picture shows the new wiring in blue and the spares used in red, over
the macros (grey) and the spare clusters (small grey squares), with the
gcells whose edges overflowed in run 42's global route in orange.

.. image:: img/eco_42.png
   :width: 420
   :alt: New wiring and spares of revision 2 on run 42

Run 42's routing stage counted 89 overflowing gcell edges right after its
first global route; the congestion report that the stage left, after the
incremental route of its repair, holds 93. They lie along the left edge of
the bank column, x 800 to 1,000 um: 45 at y 400 to 600 um, 12 at 600 to
800, 13 at 800 to 1,000, 14 at 1,000 to 1,400, 5 at 200 to 400, and 4
further left, at x 600 to 800 um. The change's new wiring, 1,831 um on the
24 nets, lies between x 180 and 1,114 um and below y 346 um, and crosses none of
those gcells (``make eco-picture``, ``build/eco/reports/eco_map.txt``).
The longest new wires are the chain's from cluster 19 to cluster 12
(356 um) and from cluster 12 to cluster 09 (265 um), and the branch of
``out_valid`` (276 um).

4 Timing of the Change
======================

``make eco-paths`` reported the worst path through the output of each spare
that the change took, in each of the four modes, setup at the slow corner
and hold at the fast corner, on the sign-off's parasitics of the changed
layout (the run of ``make -j2 signoff`` in the clean checkout of record ``release_6.rst``). The following table gives the worst of each kind; the
shift and capture modes at 40 ns add 32 ns of setup slack to the func
figures.

=====================================  ==========================================  ========  ========
Spares                                 Worst path                                  func      bist
=====================================  ==========================================  ========  ========
bit 0 OR, setup slow                   ``u_axi.read_address[7]`` to                +4.140     +4.140
                                       ``read_data[0]``
bit 1 OR, setup slow                   ``u_axi.read_address[7]`` to                +4.041     +4.041
                                       ``read_data[1]``
STATUS chain, setup slow               ``u_look_buffer.out_valid`` to              +3.130     +3.130
                                       ``read_data[8]``
bit 0 and bit 1 OR, hold fast          ``u_axi.read_address[3]`` to                +0.195     +0.195
                                       ``read_data[1]``
STATUS chain, hold fast                ``u_corner_turn.waiting[0]`` to             +0.512     +0.512
                                       ``read_data[8]``
=====================================  ==========================================  ========  ========

The STATUS chain runs seven gates and 1,831 um of new wire across the
block and still leaves more than 3 ns at 8.0 ns, since it starts at
registers and ends at the register file's read data. Its slews stay under
0.34 ns in the flow's estimate, so no spare inverter was put on the long
nets. The one existing path that the change lengthens is the ``out_valid``
output, whose register now also drives the branch to cluster 19: its
output setup slack at the slow corner went from +1.928 ns in release 1.4 to
+1.549 ns, and its output hold slack at the fast corner from +0.430 ns to
+0.521 ns. The design's worst slacks did not move (section 5). The
figures are in ns; shift and capture give the func figures plus 32 ns of
setup slack and the same hold slack.

The reset path to the AXI ready pins was checked on the changed layout with
its own sign-off's slow parasitics (``make reset_path`` with
``RESET_PATH_SIGNOFF_ONLY=1``): +0.065 ns to ``s_axi_awready``, +0.031 ns to
``s_axi_wready`` and +0.015 ns to ``s_axi_arready``, as on run 42, since no
net of that path was touched.

5 Sign-Off
==========

The two configurations of revision 2 judge the changed layout:
``signoff/matadi_125_eco.toml`` with the 125 MHz limits and
``signoff/matadi_eco.toml`` with the 115 MHz limits. Both name the patched
design description, the patched RTL synthesized as release 1.4 was
(``files.synth``) and the changed DEF and GDS, and freeze against run 42's
final DEF the ports, pins, pin order, outline, clock tree, placement and
base layers and the layers Metal5, Via4, TopVia1, TopMetal1, TopVia2 and
TopMetal2. Their full runs with ``--record`` ran side by side in a clean
checkout (record ``release_6.rst``) and both ended with SIGNOFF PASS, 30
checks passed and rebuilt, levels, faults and record not applicable. The
lines of the 125 MHz run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 328 s
   PASS  frozen       13 of 13 items passed, 392 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  antenna      1 of 1 items passed, 525 s
   PASS  bench        16 of 16 items passed, 594 s
   PASS  placement    3 of 3 items passed, 597 s
   PASS  crossings    8 of 8 items passed, 803 s
   PASS  routing      6 of 6 items passed, 1068 s
   PASS  parasitics   3 of 3 items passed, 1225 s
   PASS  electrical   37 of 37 items passed, 1226 s
   PASS  corners      18 of 18 items passed, 1231 s
   PASS  slack        84 of 84 items passed, 1231 s
   PASS  coverage     3 of 3 items passed, 1361 s
   PASS  macros       15 of 15 items passed, 1382 s
   PASS  lvs          12 of 12 items passed, 1413 s
   PASS  power        4 of 4 items passed, 1641 s
   PASS  rtl          7 of 7 items passed, 1713 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  exceptions   3 of 3 items passed, 2144 s
   PASS  clocks       32 of 32 items passed, 2145 s
   PASS  constrained  33 of 33 items passed, 2145 s
   PASS  sdc          39 of 39 items passed, 2147 s
   PASS  gatesim      24 of 24 items passed, 2739 s
   PASS  mutants      2 of 2 items passed, 3060 s
   PASS  drc          3 of 3 items passed, 3693 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matadi_125_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in each of its 13 items, the six layers
among them, and counted 0 cells added, removed, moved and resized and 24
nets rerouted, which the goals bound at 0 and 40. The equivalence check
proved the changed netlist equal to the patched netlist, and the rtl check
matched it to the patched RTL, with 185 of 24,080 compare points of the
butterfly's multiplier resting on 20,000 random cycles. The
gate-level check ran the patched bench's twelve runs on the changed
netlist with the kit's SRAM models. DRC ran the kit's 862 rules, the
extra ones included; density is left to the chip. The 115 MHz run's
figures: setup +0.862 ns at 8.695 ns, hold +0.068 ns, static drop 9.45 mV
on VDD and 9.69 mV on VSS at 137.7 mW, and the same frozen, DRC and LVS
results.

6 Masks
=======

``make eco-masks`` compared the GDS of revision 2 with that of release 1.4
layer by layer (``scripts/gds_diff.py``): the library cells of both files
are the same, with the same names and places in the top, and each layer was
compared as the XOR of the top's shapes and vias. Only Metal1 to Metal4 and
Via1 to Via3 differ; the table stands in the integration notes, section
11.1. The sign-off's frozen check held Metal5, Via4 and the supply grid's
layers unchanged, with the base layers, placement, ports, pins, outline and
clock tree.

7 Own Checks
============

The own checks ran on the changed layout at 125 MHz in ``make signoff`` of
the clean checkout (record ``release_6.rst``), with the patched RTL for the
reset check's RTL run and the 125 MHz sign-off's slow parasitics for the
reset path. Each passed:

.. code-block:: text

   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5323 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.323 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.228 ns, limit 0.600 ns
   hold_buffers: PASS 1.17% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready through its ready flag, slack 0.065 ns
   reset_path: PASS rst_n to s_axi_wready through its ready flag, slack 0.031 ns
   reset_path: PASS rst_n to s_axi_arready through its ready flag, slack 0.015 ns
   reset_path: PASS rst_n through the cleared AXI registers to u_axi.s_axi_rdata[20]$_DFFE_PN0P_/D, slack 7.810 ns
   spares_used          8 connected, 8 listed in build/eco/8_eco_connect.spares
   check_spares: 0 fault(s)
   eco_cones: PASS
   gds_diff: PASS
   VDD: worst drop 10.28 mV (0.952%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 165194 pins
   VSS: worst drop 10.54 mV (0.976%) at u_bank_s3.u_macro (1387.3, 1171.8), mean 7.63 mV over 165180 pins

The reset run of the RTL read the patched RTL. The skew, hold buffer,
utilization and reset path figures are those of release 1.4 on run 42: the change moved no cell and rerouted no clock net,
and the reset path's nets were held. ``make spares_used-bad`` refused the
list without ``spare_05_or2_1_12`` (``FAULT used spare_05_or2_1_12:
connected, missing from the list``) and the list with the unused
``spare_00_nand2_1_4`` added (``FAULT used spare_00_nand2_1_4: listed, not
connected``).

``make eco-handoff`` wrote the hand-off views of revision 2 into
``build/handoff_eco`` (GDS, LEF, netlist, SPEF at slow, typ and fast,
Liberty of each mode and corner, SDC of each mode) and checked them: the
Liberty views matched flat timing within 5 ps in all 24 mode and corner
pairs, with no driver at the ports and with the constraints' drivers, the
LEF check passed, and each corner's SPEF held every signal net within its
tolerance of the clean checkout's sign-off parasitics, its sum 1.41% above
theirs at each corner. ``make eco-ir-typical`` ran the IR load at the
typical corner: 11.03 mV on VDD and 11.63 mV on VSS at 180.9 mW, against
11.04 and 11.63 mV at 181.1 mW for release 1.4 (record ``signoff_6.rst``).
The tap report of the 125 MHz sign-off gives 10.28 and 10.54 mV at the slow
corner, above.

8 Not Covered
=============

* The plan finds each edit by random values, 32,768 vectors, and the
  cone comparison after the change uses the same method; the proof is the
  sign-off's equivalence check. The plan tries single pin edits of three
  kinds only, which served these three registers.
* The frozen check compares layers, cells and nets, not the GDS; the masks
  were read from the two GDS files by ``make eco-masks``, which compares
  library cells by their shapes and the top by the XOR of each layer.
* The held nets' copy as special wiring widens each patch whose two sides
  are both an odd number of nm by one 5 nm grid step, and drops the extra spacing of the clock
  nets' non-default rule, so the router kept the ordinary spacing from the
  clock wires. The kit's deck, which the sign-off runs, has no rule for
  that spacing.
* ``out_valid`` now drives a 276 um branch to cluster 19, and its output
  setup slack fell from 1.928 to 1.549 ns at the slow corner (section 4).
* The change's new paths were timed by the sign-off and reported by
  ``make eco-paths``; the sign-off's electrical check judged the slews, so
  no spare inverter was needed. No simulation with delays was run.
* Thirteen hand edits of the new logic were run on the RTL, not on the
  changed netlist; the gate-level check ran the patched bench on the
  changed netlist (section 5).
* The 1,082 spares left are unchanged; spare flip-flops were not used, so
  the clock tree is as in release 1.4.
