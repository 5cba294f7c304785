.. ============================================================================
.. release_7.rst : sign-off and release runs of release 1.6
.. ============================================================================

=====================================================
Run Record: Sign-off and Release Runs of Release 1.6
=====================================================

1 Runs
======

Release 1.6 is commit 323bae7: the 125 MHz part with revision 2's
function, clock-gated by design, in the new layout of run 49 (closure
record Closure of Run 49). It was judged by two runs, each in a fresh
clone of the repository beside the locked files, so the lock check
compared them in both.

The first clone was made at commit c43d970 with an empty build folder,
and ``make -j2 signoff THREADS=8 SIGNOFF_ARGS='--record -j 6'`` rebuilt run
49 from synthesis and ran both configurations, the own checks, the tap
report, the capture path report and the power measurement, in 35 minutes
on 15 cores. Its recorded figures were committed as 323bae7. The second
clone was made at c43d970, built the layout with ``make gds``, and was
moved on to 323bae7, which changes no input of the build. Both clones
gave the netlist (MD5 9a2f9b44) and the DEF (MD5 be1a1a16) of run 49 in
the working tree.

=======================================  ================================  =============================
Run                                      Command                           Verdict
=======================================  ================================  =============================
Both configurations, own checks, power,  ``make -j2 signoff`` with         SIGNOFF PASS, 29 passed, for
record                                   ``--record``, as above            each configuration; every own
                                                                           check passed; exit 0
Release bars                             ``signoff run                     SIGNOFF PASS, 30 passed, lock
                                         signoff/matadi_125.toml           3 of 3, record 16 of 16, in
                                         --release -j 4``                  21 minutes
=======================================  ================================  =============================

2 Excerpts
==========

The 125 MHz configuration's full run with ``--record`` (frozen, rebuilt,
levels and faults not applicable; record written):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       32 of 32 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: power_mw=145.03 period_ns=8 setup_slack_ns=0.23174 hold_slack_ns=0.073599
   SIGNOFF PASS matadi_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 115 MHz limits on the same layout:

.. code-block:: text

   figures: power_mw=133.38 period_ns=8.695 setup_slack_ns=0.92674 hold_slack_ns=0.073599
   SIGNOFF PASS matadi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS matadi_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Figures
=========

=============================  ===========================  ===========================
Figure                         125 MHz                      115 MHz limits
=============================  ===========================  ===========================
Setup, slow                    +0.232 ns                    +0.927 ns
Hold, fast                     +0.074 ns                    +0.074 ns
Static IR drop at slow         0.95% and 0.97%, 10.5 mV     0.87% and 0.90%, 9.67 mV
                               at most                      at most
Power, IR load, slow           145.03 mW (goal 149.7)       133.38 mW
Mutants, all and control       28/30, 19/20                 28/30, 19/20
Cells                          29,607, 14 macros            same
Wire length                    3,860,057 um                 same
DRC, LVS, router markers       862 rules clean, clean, 0    same
=============================  ===========================  ===========================

Own checks in the first clone, on the final layout: 16 chains shift;
scan capture 66 patterns, 445,419 bits equal to the prediction; reset X
and BIST netlist clean and fault runs pass; utilization 52.68% in the
band 52.5 to 53.5%; skew 0.334 ns slow and 0.240 ns fast; hold buffers
1.74%; reset path +0.060, +0.048 and +0.040 ns to the three AXI ready
outputs. The power runs passed in all three scenarios at both corners
with the figures of the power record of run 49.

4 Other Checks of Run 49
========================

Run in the working tree on the same layout, with the sign-off's timing
run's parasitics:

* ``make handoff``: the 24 Liberty compares with flat timing and the
  drivers' compares pass, the LEF check passes, and the SPEF check passes
  at slow, typical and fast (46,929 nets). Run 48's one net over the
  SPEF tolerance at slow does not recur.
* ``make scan_capture-bad``: the engine's gate ``u_gate_round`` tied low
  gives 2,680 wrong bits, all behind it, and the check fails as it must.
  The patterns show a stuck-at-0 enable of 65 of the 72 gates; the corner
  turn's two tile field gates, the queue entries' gates 0, 1 and 3 and the
  TILES gate open in no candidate pattern, and the seventh gate unshown
  was not named by the check's output.
* ``make eco-held-ndr``: the held copy keeps the clock rule's spacing
  around every clock wire; its bad input fails with 261 faults.
