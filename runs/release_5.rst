.. ============================================================================
.. release_5.rst : sign-off and release runs of release 1.4
.. ============================================================================

=====================================================
Run Record: Sign-Off and Release Runs of Release 1.4
=====================================================

1 Runs
======

Release 1.4 is commit c3394d3, the 125 MHz grade with the layout of run 42.
It was judged by two runs, each in a fresh clone of the repository beside
the locked files, so the lock check compared them in both. Each clone was
made at commit e4e1587 with an empty build folder and built the layout to
GDS with ``make gds THREADS=8``; both gave the netlist and the final DEF of
run 42 byte for byte (MD5 of the netlist 1ffc2e973d69ffa19b1ebc50af2d3704,
of the DEF 9f5c2dbf236aba2219eb583335a6defe). Each was then moved on to
commit c3394d3, which changes only run records, documents and
``runs/signoff.csv``, so no stage of the layout ran again.

=======================================  ================================  =============================
Run                                      Command                           Verdict
=======================================  ================================  =============================
Sign-off of both grades and own checks   ``make -j2 signoff THREADS=8``    SIGNOFF PASS, 30 passed, for
                                                                           each configuration, and every
                                                                           own check passed
Release bars                             ``signoff run                     SIGNOFF PASS, 30 passed
                                         signoff/matadi_125.toml
                                         --release -j 5``
=======================================  ================================  =============================

2 Release Run
=============

The release run took 54 minutes beside the ``make signoff`` run. It skips
the kit's extra DRC rules above 10,000 cells, which the ``make signoff``
run and the recorded runs read, and notes that the SRAMs are black boxes to
DRC and that density was not checked. Its lock check compared the three
locked items, and its record check passed its 16 items: every main figure
lies within its tolerance of run 42's figures in ``runs/signoff.csv``. Its
lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  antenna      1 of 1 items passed, 353 s
   PASS  placement    3 of 3 items passed, 463 s
   PASS  crossings    8 of 8 items passed, 1094 s
   PASS  grid         7 of 7 items passed, 1094 s
   PASS  bench        16 of 16 items passed, 1268 s
   PASS  lvs          12 of 12 items passed, 2102 s
   PASS  routing      6 of 6 items passed, 2447 s
   PASS  drc          3 of 3 items passed, 2521 s
   PASS  coverage     3 of 3 items passed, 2633 s
   PASS  power        4 of 4 items passed, 2717 s
   PASS  macros       15 of 15 items passed, 2721 s
   PASS  electrical   37 of 37 items passed, 2763 s
   PASS  parasitics   3 of 3 items passed, 2764 s
   PASS  slack        84 of 84 items passed, 2770 s
   PASS  corners      18 of 18 items passed, 2770 s
   PASS  gatesim      24 of 24 items passed, 2876 s
   PASS  rtl          7 of 7 items passed, 2922 s
   PASS  ir           2 of 2 items passed, 2942 s
   PASS  exceptions   3 of 3 items passed, 3184 s
   PASS  constrained  33 of 33 items passed, 3184 s
   PASS  clocks       32 of 32 items passed, 3184 s
   PASS  sdc          39 of 39 items passed, 3185 s
   PASS  mutants      2 of 2 items passed, 3228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_bin=1972 synth_cells=31797 die_area_um2=4.186e+06 core_area_um2=4.0989e+06 cell_area_um2=8.2364e+05 wire_length_um=3.8679e+06 power_mw=149.85 period_ns=8 setup_slack_ns=0.16677 ...
   SIGNOFF PASS matadi_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Sign-Off From a Clean Checkout
================================

In the first clone, ``make -j2 signoff THREADS=8`` found the layout built
and ran the full sign-off of ``signoff/matadi_125.toml`` and of
``signoff/matadi.toml`` side by side, then the own checks on the final
layout, the tap report and the capture path report, in 76 minutes beside
the release run, and ended with exit status 0. Both full runs read the
kit's extra DRC rules (DRC took about 71 minutes of each), compared the
three locked items and passed their record checks against run 42's figures
in ``runs/signoff.csv``. The reset path check read the 125 MHz run's slow
parasitics. Excerpts:

.. code-block:: text

   matadi_125: PASS  lock         3 of 3 items passed, 0 s
   matadi_125: PASS  drc          3 of 3 items passed, 4277 s
   matadi_125: PASS  record       16 of 16 items passed, 0 s
   matadi_125: SIGNOFF PASS matadi_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   matadi:     PASS  lock         3 of 3 items passed, 0 s
   matadi:     PASS  drc          3 of 3 items passed, 4288 s
   matadi:     PASS  record       16 of 16 items passed, 0 s
   matadi:     SIGNOFF PASS matadi: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
   reset_path: PASS rst_n through the cleared AXI registers to u_axi.s_axi_rdata[20]/D, slack 7.810 ns
   VDD: worst drop 10.29 mV (0.953%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.08 mV over 165194 pins
   VSS: worst drop 10.55 mV (0.977%) at u_bank_s3.u_macro (1387.3, 1171.8), mean 7.64 mV over 165180 pins
   capture_paths: fast  min  rst_n to clear pins             0.044 ns  removal  rst_n -> u_reset_ready_aw.stage[1]

The figures equal those of the recorded runs of run 42 (record Full
Sign-Off of the 125 MHz Grade). The clone's make run rebuilt no stage of
the layout, since the stages follow the content of their inputs and the
commits after e4e1587 change none of them; the build from an empty folder
is the ``make gds`` of section 1.

4 Continuous Integration
========================

The CI script ran on a fresh clone of commit 51a5a63 with an empty home
folder and passed (``CI PASS``) in 29 minutes, beside the two full
sign-off runs of run 42; the commits after it change no file that CI reads
apart from ``scripts/checks.mk``, whose change touches ``make ir-typical``
only.

5 Not Done
==========

* The release run reads 590 of the kit's DRC rules; the extra rules ran in
  the ``make signoff`` run and in the recorded runs. No run checks density.
* The 115 MHz configuration has no release run of its own; it is judged on
  the same layout by ``make signoff`` and by the recorded run.
* Release 1.3 was not rebuilt in this session; its commit lacks the 125 MHz
  limits, so it is built away from the locked files.
