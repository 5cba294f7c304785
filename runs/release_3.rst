.. ============================================================================
.. release_3.rst : sign-off and release runs of release 1.2
.. ============================================================================

=====================================================
Run Record: Sign-Off and Release Runs of Release 1.2
=====================================================

1 Runs
======

Release 1.2 was judged by two runs, each from a fresh clone of the
repository at commit ebc83c9 with an empty build folder, made side by side
on the same machine beside the recorded run of the ECO. Each clone stood
beside the locked files, so the lock check compared them in both. Both
built the layout of release 1.1 from the committed files (final DEF MD5
b2e68202c5de887472289ef5b519394c, as run 30), applied the patch to a copy of
the sources, synthesized the patched RTL (netlist MD5
982dc14bf544ecb9802c24ee473e3f08) and ran the ECO, and both gave the ECO's
DEF of the working checkout byte for byte (MD5
7992ccb8d8e5c346fb82d6451e6986ac). The commits after ebc83c9 change only run
records, the README and the release table.

=======================================  ============================  =============================
Run                                      Command                       Verdict
=======================================  ============================  =============================
Sign-off and own checks                  ``make eco-signoff``          SIGNOFF PASS, 31 passed, and
                                                                       every own check passed; the
                                                                       tap report then stopped
                                                                       (section 3)
Release bars                             ``make eco``, then ``signoff  SIGNOFF PASS, 31 passed
                                         run signoff/matadi_eco.toml
                                         --release -j 5``
=======================================  ============================  =============================

2 Release Run
=============

``make eco`` and the release run took 69 minutes together, beside the other
runs. The release run skips the kit's extra DRC rules above 10,000 cells
(590 rules against 862 in the full runs), which the recorded run and the
``make eco-signoff`` run read. Its frozen check and goals passed as in the
recorded run, and its record check passed its 16 items: every main figure
of the run stands in ``runs/signoff.csv`` for the ECO, and each lies within
2% of it. Its lines are excerpted below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  frozen       6 of 6 items passed, 618 s
   PASS  lvs          12 of 12 items passed, 2047 s
   PASS  power        4 of 4 items passed, 2133 s
   PASS  bench        16 of 16 items passed, 2486 s
   PASS  slack        84 of 84 items passed, 2565 s
   PASS  drc          3 of 3 items passed, 2718 s
   PASS  ir           2 of 2 items passed, 2917 s
   PASS  gatesim      24 of 24 items passed, 3136 s
   PASS  rtl          7 of 7 items passed, 3245 s
   PASS  mutants      2 of 2 items passed, 3354 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi_eco: 31 passed; not applicable: rebuilt, levels, faults

3 Sign-Off From a Clean Checkout
================================

``make eco-signoff`` built the layout of release 1.1, the patched copy, the
reference netlist and the ECO, ran the full sign-off of the ECO
configuration, then the own checks on the ECO's layout, then the tap
report, in 84 minutes beside the other runs. The sign-off and the own
checks passed. The tap report, the last step, stopped on its input: the
power check names its run by the workload's plusargs, which hold spaces,
and ``scripts/ir_report.py`` read the run name as one word. The make
command so ended with exit status 2 after SIGNOFF PASS. Commit 939fdb2
reads the name up to its comma, and the fixed report, run on the clone's
sign-off folder, gave the drops below. Its lines are excerpted below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  frozen       6 of 6 items passed, 600 s
   PASS  bench        16 of 16 items passed, 614 s
   PASS  slack        84 of 84 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 1651 s
   PASS  lvs          12 of 12 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 4228 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi_eco: 31 passed; not applicable: rebuilt, levels, faults
   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5320 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.165 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.188 ns, limit 0.600 ns
   hold_buffers: PASS 1.41% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.215 ns
   ir_report: FAIL build/signoff_eco/report.json: unparsed power total ['166.3 mW on the run +test=workload +cases=build/eco/src/tests/cases, mode func, corner typ_1p20V_25C']
   (939fdb2, same folder)
   VDD: worst drop 10.18 mV (0.849%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 163816 pins
   VSS: worst drop 10.70 mV (0.892%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 7.63 mV over 163802 pins

The fixed report also printed a note that the frozen start DEF of release
1.1 differs from the layout that the run read; it takes every layout among
the run's inputs as the run's own, and the ECO configuration reads two.
The note changes no figure.

A third clone, of commit 939fdb2, ran ``make eco-signoff`` from an empty
build folder with the fixed report, alone on the machine, in 66 minutes. It
built the same DEFs of release 1.1 and of the ECO as the working checkout
(MD5 b2e68202c5de887472289ef5b519394c and 7992ccb8d8e5c346fb82d6451e6986ac),
and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS matadi_eco: 31 passed; not applicable: rebuilt, levels, faults
   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5320 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.165 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.188 ns, limit 0.600 ns
   hold_buffers: PASS 1.41% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.215 ns
   VDD: worst drop 10.18 mV (0.849%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 163816 pins
   VSS: worst drop 10.70 mV (0.892%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 7.63 mV over 163802 pins
