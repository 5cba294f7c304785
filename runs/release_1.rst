.. ============================================================================
.. release_1.rst : sign-off and release runs of release 1.0
.. ============================================================================

=====================================================
Run Record: Sign-Off and Release Runs of Release 1.0
=====================================================

1 Runs
======

Release 1.0 was judged by two runs, each from a fresh clone of the
repository at commit 84cb988 with an empty build folder, made side by side
on the same machine. Both rebuilt the layout from the committed files, and
both gave the netlist and final DEF of run 29 byte for byte (MD5 of the DEF
9e006fb18e8edaab9fded1678ddad0d7). KLayout's stream compare found the GDS
of the sign-off clone equal to that of the working checkout. The commits
after 84cb988 up to the release tag change only run records, the README and
the tool notes.

The following table gives the two runs.

=======================================  ============================  =============================
Run                                      Command                       Verdict
=======================================  ============================  =============================
Sign-off and own checks                  ``make signoff``              SIGNOFF PASS, 29 passed, and
                                                                       every own check passed
Release bars                             ``make gds``, then ``signoff  SIGNOFF PASS, 29 passed
                                         run signoff/matadi.toml
                                         --release -j 7``
=======================================  ============================  =============================

The clones stood outside the project's usual folder, where the locked
files are not found, so the lock check compared nothing and reported N/A in
both. The lock check passed
in the recorded run of run 29 and in a third run with ``--release -j 6`` in
the working checkout at commit 743950a on the same layout, which compared
the locked limits. That run passed 30 checks, the lock check among them,
and gave SIGNOFF PASS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS matadi: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Sign-Off From a Clean Checkout
================================

``make signoff`` rebuilt synthesis, floorplan, scan, power grid, placement,
clock trees, route, final database and GDS, ran the full sign-off, then the
own checks on the final layout, then the drop report, in 68 minutes. Its
lines are excerpted below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 85 s
   PASS  slack        63 of 63 items passed, 493 s
   PASS  gatesim      22 of 22 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1255 s
   PASS  lvs          12 of 12 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 3842 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5320 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.165 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.188 ns, limit 0.600 ns
   hold_buffers: PASS 1.56% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.321 ns
   VDD: worst drop 10.18 mV (0.849%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 164093 pins
   VSS: worst drop 10.70 mV (0.892%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 7.64 mV over 164079 pins

The record check compared the run's 16 main figures with
``runs/signoff.csv`` and found all within 2%.

3 Release Run
=============

The release run passed every check that applies. At a release of over
10,000 cells the DRC check runs the kit's main deck and leaves out its extra
rules, which the recorded run and the sign-off run above ran and passed.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1805 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

4 Not Checked
=============

The DRC density rules are not part of either run. The mutant check counts
the main bench only, with the draw unchanged. The hand-off views were built
and checked from the working checkout on the same layout (record
``handoff_1.rst``), not in these clones.
