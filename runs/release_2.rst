.. ============================================================================
.. release_2.rst : sign-off and release runs of release 1.1
.. ============================================================================

=====================================================
Run Record: Sign-Off and Release Runs of Release 1.1
=====================================================

1 Runs
======

Release 1.1 was judged by two runs, each from a fresh clone of the
repository at commit fe90b63 with an empty build folder, made side by side
on the same machine beside other runs. Each clone stood beside the locked
files, so the lock check compared them in both. Both rebuilt the layout
from the committed files, and both gave the netlist and final DEF of run 30
byte for byte (MD5 of the DEF b2e68202c5de887472289ef5b519394c). KLayout's
stream compare found the GDS of the release clone equal to that of the
working checkout. The commits after fe90b63 change only run records, the
README, the release table and release 1.2's files, which release 1.1 does
not read.

=======================================  ============================  =============================
Run                                      Command                       Verdict
=======================================  ============================  =============================
Sign-off and own checks                  ``make signoff``              SIGNOFF PASS, 30 passed, and
                                                                       every own check passed
Release bars                             ``make gds``, then ``signoff  SIGNOFF PASS, 30 passed
                                         run signoff/matadi.toml
                                         --release -j 6``
=======================================  ============================  =============================

2 Release Run
=============

``make gds`` and the release run took 58 minutes together. The release run
skips the kit's extra DRC rules above 10,000 cells (590 rules against 862 in
the full runs), which the recorded run and the ``make signoff`` run passed.
Its lines are excerpted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 1568 s
   PASS  slack        84 of 84 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 1986 s
   PASS  gatesim      24 of 24 items passed, 2440 s
   PASS  lvs          12 of 12 items passed, 2471 s
   PASS  ir           2 of 2 items passed, 2639 s
   PASS  mutants      2 of 2 items passed, 2745 s
   PASS  rtl          7 of 7 items passed, 2756 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Sign-Off From a Clean Checkout
================================

``make signoff`` rebuilt synthesis, floorplan, scan, power grid, placement,
clock trees, route, final database and GDS, ran the full sign-off, then the
own checks on the final layout, the drop report and the capture path
report, in 87 minutes beside the other runs. Its lines are excerpted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 563 s
   PASS  slack        84 of 84 items passed, 1019 s
   PASS  gatesim      24 of 24 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1435 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  lvs          12 of 12 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 4370 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5320 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.165 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.188 ns, limit 0.600 ns
   hold_buffers: PASS 1.41% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.215 ns
   VDD: worst drop 10.18 mV (0.849%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 163814 pins
   VSS: worst drop 10.70 mV (0.892%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 7.63 mV over 163800 pins
   capture_paths: fast  min  clk to s_axi_aclk               0.108 ns  register
   capture_paths: fast  min  s_axi_aclk to clk               0.141 ns  register

The record check compared the run's 16 main figures with
``runs/signoff.csv`` and found all within 2%.
