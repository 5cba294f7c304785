.. ============================================================================
.. signoff_4.rst : full sign-off of the layout of run 30, recorded
.. ============================================================================

=====================================================
Run Record: Full Sign-Off of Release 1.1
=====================================================

1 Result
========

``signoff run signoff/matadi.toml -j 10 --record`` was run on the
repository at commit 7d568fe, with the layout of run 30 in ``build/flow``,
which had been built twice from the committed files with the same netlist
and final DEF byte for byte. It took 63 minutes on 10 jobs, 47 of them in
DRC, and gave SIGNOFF PASS with the capture mode among the four timed
modes. The list of pending items was empty. Its verdict lines are
excerpted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  placement    3 of 3 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  grid         7 of 7 items passed, 304 s
   PASS  crossings    8 of 8 items passed, 464 s
   PASS  bench        16 of 16 items passed, 557 s
   PASS  parasitics   3 of 3 items passed, 714 s
   PASS  electrical   37 of 37 items passed, 718 s
   PASS  slack        84 of 84 items passed, 764 s
   PASS  corners      18 of 18 items passed, 769 s
   PASS  coverage     3 of 3 items passed, 770 s
   PASS  power        4 of 4 items passed, 783 s
   PASS  gatesim      24 of 24 items passed, 927 s
   PASS  exceptions   3 of 3 items passed, 953 s
   PASS  constrained  33 of 33 items passed, 954 s
   PASS  clocks       32 of 32 items passed, 954 s
   PASS  sdc          39 of 39 items passed, 955 s
   PASS  routing      6 of 6 items passed, 1027 s
   PASS  macros       15 of 15 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  lvs          12 of 12 items passed, 1392 s
   PASS  rtl          7 of 7 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 3778 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matadi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The following table gives the main figures of the run beside those of the
recorded run of release 1.0 (record Full Sign-Off of Run 29).

====================================  ==============  ==============
Figure                                Run 29          Run 30
====================================  ==============  ==============
Setup slack, every mode, slow         +0.577 ns       +0.575 ns
Hold slack, every mode, fast          +0.096 ns       +0.065 ns
Static drop, VDD, typical             10.18 mV        10.18 mV
Static drop, VSS, typical             10.70 mV        10.70 mV
Power at the IR load                  166.3 mW        166.3 mW
Synthesized cells                     31,720          31,720
Placed cells, fill left out           49,158          48,652
Cell area, macros left out            814,227 um2     810,373 um2
Wire length                           3,596,890 um    3,591,287 um
Timed endpoints                       51,388          68,517
Excepted endpoints                    84              8
Bench runs, gate-level runs           11, 22          12, 24
Mutants, all and control              26/30, 19/20    28/30, 19/20
Lines and branches covered            99.5%, 98.8%    99.6%, 99.0%
DRC, LVS, router markers              0, clean, 0     0, clean, 0
====================================  ==============  ==============

The timed endpoints now count the capture mode's, and the excepted endpoints
fell from 84 to 8 because the exception on the AXI reset stands in func and
bist only. The worst slack of each mode and corner, and the worst path of
each group, are in record Scan Capture Timing of Release 1.1. The tap
currents and drops, read by ``make ir-report`` from this run, equal those of
run 29 to 0.01 mV. The drop maps of this run are ``img/ir_vdd_30.png`` and
``img/ir_vss_30.png``.

.. image:: img/ir_vdd_30.png
   :width: 300
   :alt: VDD drop map of run 30

.. image:: img/ir_vss_30.png
   :width: 300
   :alt: VSS drop map of run 30

.. code-block:: text

   VDD: worst drop 10.18 mV (0.849%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 163814 pins
   VSS: worst drop 10.70 mV (0.892%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 7.63 mV over 163800 pins

The own checks were run on the same layout by ``make own-checks`` with the
final database and DEF; all passed.

.. code-block:: text

   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5320 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.165 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.188 ns, limit 0.600 ns
   hold_buffers: PASS 1.41% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.215 ns

The reset path to the AXI ready outputs kept 0.215 ns, against 0.321 ns on
run 29, and still meets the AXI output budget at the 5.5 ns assertion time.
The cause of the 0.106 ns change was not traced. ``runs/signoff.csv`` now holds the figures of this run.
