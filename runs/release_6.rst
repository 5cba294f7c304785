.. ============================================================================
.. release_6.rst : sign-off and release runs of release 1.5
.. ============================================================================

=====================================================
Run Record: Sign-Off and Release Runs of Release 1.5
=====================================================

1 Runs
======

Release 1.5 is commit a273e0c, revision 2 of the 125 MHz part: the
change of record ``eco_2.rst`` on the layout of run 42. It was judged by
two runs, each in a fresh clone of the repository beside the locked files,
so the lock check compared them in both.

The first clone was made at commit 01a19c5 with an empty build folder and
built run 42 and the change with ``make eco``; it gave run 42's netlist and
final DEF byte for byte (MD5 of the netlist
1ffc2e973d69ffa19b1ebc50af2d3704, of the DEF
9f5c2dbf236aba2219eb583335a6defe). It was moved on to commit a0a40d5, whose
changes to the change's scripts (the routing layers kept in its database,
the splice written as the DEF writer writes it, ``SIGNOFF_ARGS``) made
``make`` run the change's steps again, and ``make -j2 signoff`` ran there.
The second clone was made at f7dcfd7, built the same way, and moved on to
a0a40d5 and then to a273e0c, which adds the figures that the first clone's
runs recorded; the change's steps ran again at a0a40d5. Both clones gave
the changed DEF byte for byte the same (MD5
e4021a9783b881d29a2e06684436a8db, SHA-256 beginning dda4b18aa318, the DEF
that the sign-off writes back from it).

=======================================  ================================  =============================
Run                                      Command                           Verdict
=======================================  ================================  =============================
Both configurations, own checks, record  ``make -j2 signoff                SIGNOFF PASS, 30 passed, for
                                         SIGNOFF_ARGS='--record -j 6'``    each configuration, and every
                                                                           own check passed
Release bars                             ``signoff run                     SIGNOFF PASS, 31 passed
                                         signoff/matadi_125_eco.toml
                                         --release -j 4``
=======================================  ================================  =============================

2 Sign-Off From a Clean Checkout
================================

In the first clone, ``make -j2 signoff SIGNOFF_ARGS='--record -j 6'``
found run 42 built, made the change's steps again, and ran the full
sign-off of ``signoff/matadi_125_eco.toml`` and of
``signoff/matadi_eco.toml`` side by side, then the own checks on the changed
layout, the spare check with the list of the spares used and its bad
inputs, the cone checks, the mask comparison and the tap report, in about
75 minutes, and ended with exit status 0. Both runs compared the locked
items and read the kit's 862 DRC rules, the extra ones included. With
``--record`` they wrote their 14 figures each to ``runs/signoff.csv``
under ``matadi_125_eco`` and ``matadi_eco``, so their record check did not
compare; the release run compared them. Those rows were committed as
a273e0c. The reset path check read the 125 MHz run's slow parasitics, newer
than the changed layout. Excerpts:

.. code-block:: text

   matadi_125_eco: PASS  lock         2 of 2 items passed, 0 s
   matadi_125_eco: PASS  frozen       13 of 13 items passed, 392 s
   matadi_125_eco: PASS  drc          3 of 3 items passed, 3693 s
   matadi_125_eco: PASS  goals        7 of 7 items passed, 0 s
   matadi_125_eco: SIGNOFF PASS matadi_125_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   matadi_eco:     PASS  frozen       13 of 13 items passed, 399 s
   matadi_eco:     PASS  drc          3 of 3 items passed, 3684 s
   matadi_eco:     SIGNOFF PASS matadi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   scan_shift: PASS 16 chains shift the pattern at their listed length
   bist_netlist: PASS fault run
   clock_skew: PASS corner slow skew 0.323 ns, limit 0.600 ns
   reset_path: PASS rst_n to s_axi_arready through its ready flag, slack 0.015 ns
   spares_used          8 connected, 8 listed in build/eco/8_eco_connect.spares
   eco_cones: PASS
   gds_diff: 7 of 36 layers differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing
   VDD: worst drop 10.28 mV (0.952%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 165194 pins
   VSS: worst drop 10.54 mV (0.976%) at u_bank_s3.u_macro (1387.3, 1171.8), mean 7.63 mV over 165180 pins

Every own check's lines are in record ``eco_2.rst``, section 7.

3 Release Run
=============

In the second clone, at a273e0c, ``signoff run signoff/matadi_125_eco.toml
--release -j 4`` took 40 minutes, partly beside the first clone's runs.
It skips the kit's extra DRC rules above 10,000 cells, which the recorded
runs read, and notes that the SRAMs are black boxes to DRC and that density
was not checked. Its lock check compared the locked items, its frozen
check held every item against run 42's DEF, and its record check passed
its 16 items against the figures that the first clone recorded. Its
lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  placement    3 of 3 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  antenna      1 of 1 items passed, 418 s
   PASS  crossings    8 of 8 items passed, 707 s
   PASS  frozen       13 of 13 items passed, 776 s
   PASS  lvs          12 of 12 items passed, 1136 s
   PASS  bench        16 of 16 items passed, 1253 s
   PASS  coverage     3 of 3 items passed, 1381 s
   PASS  power        4 of 4 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  routing      6 of 6 items passed, 1791 s
   PASS  parasitics   3 of 3 items passed, 1807 s
   PASS  electrical   37 of 37 items passed, 1808 s
   PASS  slack        84 of 84 items passed, 1813 s
   PASS  corners      18 of 18 items passed, 1813 s
   PASS  macros       15 of 15 items passed, 1863 s
   PASS  ir           2 of 2 items passed, 1884 s
   PASS  rtl          7 of 7 items passed, 1960 s
   PASS  gatesim      24 of 24 items passed, 2117 s
   PASS  exceptions   3 of 3 items passed, 2272 s
   PASS  constrained  33 of 33 items passed, 2273 s
   PASS  clocks       32 of 32 items passed, 2273 s
   PASS  sdc          39 of 39 items passed, 2275 s
   PASS  mutants      2 of 2 items passed, 2426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi_125_eco: 31 passed; not applicable: rebuilt, levels, faults

4 Not Run or Left Open
======================

* A first attempt at the recorded runs, in the working checkout, was lost:
  four full sign-offs and two layout builds side by side exhausted the
  machine's memory, and every run ended before DRC. The runs of this record
  were then started with at most three sign-offs at a time.
* Release 1.4's configurations were not run again on run 42 in this
  release; ``make signoff-base`` runs them.
* The release run skips the kit's extra DRC rules above 10,000 cells, which
  both recorded runs read.
* ``signoff/pending`` is empty.
