.. ============================================================================
.. signoff_3.rst : full sign-off of the layout of run 29, recorded
.. ============================================================================

=====================================================
Run Record: Full Sign-Off of Run 29
=====================================================

1 Result
========

``signoff run signoff/matadi.toml -j 8 --record`` was run on the
repository at commit 3d990c1, with the layout of run 29 in ``build/flow``,
a rebuild of which from the committed files had given the same netlist and
final DEF byte for byte. It took 70 minutes on 8 cores, 70 of them in DRC,
and gave SIGNOFF PASS. The list of pending items was empty. Its verdict
lines are excerpted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  bench        15 of 15 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  crossings    6 of 6 items passed, 241 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  placement    3 of 3 items passed, 418 s
   PASS  macros       15 of 15 items passed, 774 s
   PASS  parasitics   3 of 3 items passed, 802 s
   PASS  gatesim      22 of 22 items passed, 806 s
   PASS  electrical   28 of 28 items passed, 806 s
   PASS  power        4 of 4 items passed, 818 s
   PASS  slack        63 of 63 items passed, 833 s
   PASS  corners      15 of 15 items passed, 848 s
   PASS  routing      6 of 6 items passed, 1020 s
   PASS  exceptions   3 of 3 items passed, 1043 s
   PASS  constrained  26 of 26 items passed, 1043 s
   PASS  clocks       24 of 24 items passed, 1043 s
   PASS  sdc          30 of 30 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  rtl          7 of 7 items passed, 1341 s
   PASS  lvs          12 of 12 items passed, 1427 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 4181 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matadi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier full run on the layout of run 28, with the pending rows of the
mutants and the reset path still listed, failed two checks: mutants, whose
pending row then covered nothing that failed, and record, whose setup slack
of +0.595 ns lay outside 2% of the period from the recorded +0.266 ns. Both
were answered by emptying the list and by this run with ``--record``.

2 Figures
=========

The run's main figures are given in the following table, from its
``report.json``.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Setup slack, every mode and corner     +0.577 ns (func and bist, slow)
Hold slack, every mode and corner      +0.096 ns (fast)
Static drop, VDD                       10.18 mV, 0.849%
Static drop, VSS                       10.70 mV, 0.892%
Register skew, core clock              0.179 ns
Register skew at ports                 0.087 ns
Power at the IR load                   166.3 mW, 134.0 mW of it in macros
DRC markers, router violations         0, 0
Synthesized cells                      31,720 (28,619 logic cells)
Placed cells, cell area                49,158, 814,227 um2
Wire, vias                             3,596,892 um, 371,747
Mutants caught, all and control        26 of 30, 19 of 20
Lines and branches covered             99.5%, 98.8%
Cycles per range bin                   1,972
=====================================  ===================================

The worst paths of each mode are given in the closure record. The tap
currents of the IR load are given in the specification (section 11.1).

3 Not Checked
=============

The DRC density rules are not part of the block's sign-off and were not
run. The stricter antenna deck ran apart from this run (record
``antenna_1.rst``).
