.. ============================================================================
.. release_4.rst : sign-off and release runs of release 1.3
.. ============================================================================

=====================================================
Run Record: Sign-Off and Release Runs of Release 1.3
=====================================================

1 Runs
======

Release 1.3 was judged by two runs, each from a fresh clone of the
repository at commit 538bf16 with an empty build folder, made side by side
on the same machine. Each clone stood beside the locked files, so the lock
check compared them in both. Both rebuilt the layout from the committed
files at eight threads, and both gave the netlist and final DEF of run 32
byte for byte (MD5 of the netlist 982dc14bf544ecb9802c24ee473e3f08, of the
DEF d99746ee36b460cf1769919da5b2e10b). KLayout's stream compare
(``strmcmp``) found the two clones' GDS files equal; their bytes differ only
in the stream's time stamp. The commits after 538bf16 change only run
records, the README and the release table.

=======================================  ============================  =============================
Run                                      Command                       Verdict
=======================================  ============================  =============================
Sign-off and own checks                  ``make signoff THREADS=8``    SIGNOFF PASS, 30 passed, and
                                                                       every own check passed
Release bars                             ``make gds THREADS=8``, then  SIGNOFF PASS, 30 passed
                                         ``signoff run
                                         signoff/matadi.toml
                                         --release -j 6``
=======================================  ============================  =============================

2 Release Run
=============

``make gds`` took 11 minutes and the release run 36 minutes. The release
run skips the kit's extra DRC rules above 10,000 cells (590 rules against
862), which the recorded run of run 32 and the ``make signoff`` run below
read. Both runs note that the SRAMs are black boxes to DRC and that density
was not checked. Its lock check
compared both locked items, and its record check passed its 16 items: every
main figure of the run lies within its tolerance of the run 32 figures in
``runs/signoff.csv``. Its lines are excerpted below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  placement    3 of 3 items passed, 233 s
   PASS  antenna      1 of 1 items passed, 320 s
   PASS  crossings    8 of 8 items passed, 858 s
   PASS  parasitics   3 of 3 items passed, 961 s
   PASS  electrical   37 of 37 items passed, 962 s
   PASS  corners      18 of 18 items passed, 966 s
   PASS  slack        84 of 84 items passed, 966 s
   PASS  bench        16 of 16 items passed, 999 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  power        4 of 4 items passed, 1280 s
   PASS  routing      6 of 6 items passed, 1311 s
   PASS  rtl          7 of 7 items passed, 1312 s
   PASS  lvs          12 of 12 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  macros       15 of 15 items passed, 1521 s
   PASS  exceptions   3 of 3 items passed, 1548 s
   PASS  constrained  33 of 33 items passed, 1549 s
   PASS  clocks       32 of 32 items passed, 1549 s
   PASS  sdc          39 of 39 items passed, 1551 s
   PASS  gatesim      24 of 24 items passed, 1736 s
   PASS  mutants      2 of 2 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 2179 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_bin=1972 synth_cells=31636 ... power_mw=137.38 period_ns=8.695 setup_slack_ns=0.52365 hold_slack_ns=0.062623 ...
   SIGNOFF PASS matadi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check printed, as in the recorded run, the survivor that its
draw leaves: mutant 99 of the control draw (section 5).

3 Sign-Off From a Clean Checkout
================================

``make signoff THREADS=8`` built the layout to GDS, ran the full sign-off
of ``signoff/matadi.toml``, then the own checks on the final layout, the
tap report and the capture path report, in 70 minutes, and ended with exit
status 0. The full run's DRC read the kit's extra rules and took 63 of
those minutes. Its lines are excerpted below; the full run's check lines
are those of the release run, with other times.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 270 s
   PASS  slack        84 of 84 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  power        4 of 4 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 1013 s
   PASS  ir           2 of 2 items passed, 1108 s
   PASS  lvs          12 of 12 items passed, 1503 s
   PASS  drc          3 of 3 items passed, 3762 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5319 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.208 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.153 ns, limit 0.600 ns
   hold_buffers: PASS 1.59% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.109 ns
   VDD: worst drop 9.44 mV (0.874%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 6.48 mV over 166031 pins
   VDD: 127.21 mA through the five taps, 127.20 mA drawn
   VSS: worst drop 9.67 mV (0.896%) at u_bank_s3.u_macro (1387.3, 1171.8), mean 6.99 mV over 166017 pins
   VSS: 127.20 mA through the five taps, 127.20 mA drawn
   capture_paths: slow  max  rst_n to clear pins            21.793 ns  recovery  rst_n -> u_corner_turn.g_tile[3].u_tile.bist_miss[0]$_DFF_PN0_
   capture_paths: fast  min  clk to s_axi_aclk               0.112 ns  register  u_registers.read_data[9]$_DFFE_PN0P_ -> u_axi.s_axi_rdata[9]$_DFFE_PN0P_
   capture_paths: fast  min  rst_n to clear pins             0.065 ns  removal  rst_n -> u_reset_core_in_axi.stage[1]$_DFF_PN0_

The drops, tap currents and capture slacks equal those of the recorded run
(run records Tap Currents and Drop Maps of Release 1.3 and Release 1.3
Layout).

An earlier clean checkout, of commit 1fc3917, ran ``make signoff`` before
run 32's figures stood in ``runs/signoff.csv``. Its sign-off checks passed
except the record check, which failed 2 of its 16 items, cell area and
power, against the figures of run 30 that the file then held; ``make``
stopped there, before the own checks. Commit 4f91e76 recorded run 32's
figures. Its log was not kept, so no excerpt stands here.

4 Continuous Integration
========================

The CI script ran on a fresh clone of commit 538bf16 with an empty home
folder and passed in 9.5 minutes. Its log was not kept. An earlier CI run
on a fresh clone, before commit 538bf16, had failed the constraint check on
the placed design: the
check read the 16 spare flip-flops, whose clock pins are tied low, as
unclocked registers. Commit 538bf16 leaves those pins out of the list, and
adds a bad input on which the check must still fail (the AXI clock held
constant).

5 Not Done
==========

* Mutants 1, 21 and 99 survive in both runs. On the ``make signoff``
  run's mutant folder they gave the same output ports as the unmutated
  design in all 12 bench runs (run record Port Digests of the Mutant
  Survivors).
* The release run reads 590 of the kit's DRC rules; the extra rules ran in
  the ``make signoff`` run and in the recorded run only. Neither checks
  density or inside the SRAMs.
* The GDS of the recorded run 32 was not kept in the working checkout, so
  the two clones' GDS files were compared with each other and their DEFs
  with the recorded MD5.
