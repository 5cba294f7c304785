.. ============================================================================
.. release_8.rst : sign-off and release runs of release 1.6.1
.. ============================================================================

=======================================================
Run Record: Sign-off and Release Runs of Release 1.6.1
=======================================================

1 Runs
======

Release 1.6.1 is commit f495272: release 1.6 with four faults at its ports
mended (the design review, section 8, DR-23 to DR-26), in the new layout
of run 54 (record Closure of Runs 50 to 54). It was judged by two runs,
each in a fresh clone of the repository beside the locked files, so the
lock check compared them in both.

The first clone was made at commit bec14da with an empty build folder, and
``make -j2 signoff THREADS=8 SIGNOFF_ARGS='--record -j 6'`` rebuilt run 54
from synthesis and ran both configurations, the own checks, the tap
report, the capture path report and the power measurement, in 31 minutes
on 15 cores. Its recorded figures were committed as f495272. The second
clone was made at f495272, built the layout with ``make gds`` and ran the
release run. Both clones gave the netlist (MD5 5972566a) and the DEF (MD5
ae8edec5) of run 54 in the working tree.

=======================================  ================================  =============================
Run                                      Command                           Verdict
=======================================  ================================  =============================
Both configurations, own checks, power,  ``make -j2 signoff`` with         SIGNOFF PASS, 29 passed, for
record                                   ``--record``, as above            each configuration; every own
                                                                           check passed; exit 0
Release bars                             ``signoff run                     SIGNOFF PASS, 30 passed, lock
                                         signoff/matadi_125.toml           3 of 3, record 15 of 15, in
                                         --release -j 4``                  25 minutes
=======================================  ================================  =============================

2 Excerpts
==========

The 125 MHz configuration's full run with ``--record`` (frozen, rebuilt,
levels and faults not applicable; record written):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  crossings    8 of 8 items passed, 92 s
   PASS  bench        16 of 16 items passed, 412 s
   PASS  power        4 of 4 items passed, 476 s
   PASS  slack        84 of 84 items passed, 669 s
   PASS  coverage     3 of 3 items passed, 669 s
   PASS  lvs          12 of 12 items passed, 699 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  clocks       32 of 32 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1531 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: power_mw=144.51 period_ns=8 setup_slack_ns=0.16013 hold_slack_ns=0.076085
   SIGNOFF PASS matadi_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant survivors of that run:

.. code-block:: text

   survivor 1 (all): '!operation[4].lane' inverted, in the logic of u_engine.load_exponent
   survivor 8 (all): u_queue.filled stuck at 1 in 'release_valid & filled', in the logic of u_queue.drained
   survivor 12 (all): u_reset_out_valid.stage is never reset
   survivor 92 (control): the case match for 'if (tile_valid) begin' stuck at 0, in the logic of u_engine.pass
   survivor 102 (control): 'pass == PASS_WINDOW' stuck at 1, in the logic of u_engine.u_window_unit.operand_load

The 115 MHz limits on the same layout:

.. code-block:: text

   figures: power_mw=132.9 period_ns=8.695 setup_slack_ns=0.85513 hold_slack_ns=0.076085
   SIGNOFF PASS matadi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS matadi_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Figures
=========

=============================  ===========================  ===========================
Figure                         125 MHz                      115 MHz limits
=============================  ===========================  ===========================
Setup, slow                    +0.160 ns                    +0.855 ns
Setup, shift and capture       +21.939 ns                   same layout
Hold, fast                     +0.076 ns                    +0.076 ns
Static IR drop at slow         0.93% and 0.96%, 10.34 mV    0.86% and 0.88%, 9.51 mV
                               at most                      at most
Power, IR load, slow           144.51 mW (goal 149.7)       132.90 mW
Mutants, all and control       27/30, 18/20                 27/30, 18/20
Cells                          29,605, 14 macros            same
Wire length                    3,717,286 um                 same
DRC, LVS, router markers       clean, clean, 0              same
=============================  ===========================  ===========================

Own checks in the first clone, on the final layout, the reset path with
the sign-off's slow parasitics: 16 chains shift; scan capture 69 patterns, 466,533 bits
equal to the prediction, and a stuck-at-0 enable of 68 of the 72 gates
would be seen; reset X and the BIST netlist clean and fault runs pass;
utilization 52.70% in the band 52.5 to 53.5%; skew 0.362 ns slow and
0.287 ns fast; hold buffers 2.34%; reset path as below; the AXI reset
reaches no endpoint of the ``clk`` domain.

.. code-block:: text

   reset_path: PASS rst_n to s_axi_awready through its ready flag, slack 0.043 ns
   reset_path: PASS rst_n to s_axi_wready through its ready flag, slack 0.025 ns
   reset_path: PASS rst_n to s_axi_arready through its ready flag, slack 0.033 ns
   reset_path: PASS rst_n to in_ready through its port flag, slack 0.760 ns
   reset_path: PASS rst_n to out_valid through its port flag, slack 0.703 ns
   reset_path: PASS rst_n to out_data[21] by the second clk edge, slack 2.002 ns
   reset_path: PASS the test hold to out_data[21] by the second clk edge, slack 4.276 ns
   reset_cross: PASS s_axi_aresetn reaches no endpoint of the clk domain

The power runs passed in all three scenarios at both corners (``make
power``, mW):

==============  ===========  ============  ========  =========  ===========  ============
Figure          Mission typ  Mission slow  Idle typ  Idle slow  IR load typ  IR load slow
==============  ===========  ============  ========  =========  ===========  ============
Total           39.044       35.301        7.885     6.412      43.278       38.988
Standard cells  20.794       17.391        7.883     6.398      24.311       20.317
Macros          18.250       17.910        0.002     0.014      18.967       18.671
==============  ===========  ============  ========  =========  ===========  ============

The tap currents at slow (``make ir-report``) and at typical (``make
ir-typical``) are those of the specification's section 11.1. ``make
ir-typical`` first failed in this clone with SIGNOFF ERROR, because it
appended the typical macro powers at the end of a copy of the
configuration, where they fell under the ``[[goal]]`` table that release
1.6 added. It now puts them under ``[power]``, and its run passed: load
174.42 mW, worst drop 10.82 mV on VDD and 11.38 mV on VSS.

4 Other Checks of Run 54
========================

``make handoff`` in the first clone, with the sign-off's parasitics: the
24 Liberty compares with flat timing pass, the LEF check passes, and the
SPEF check passes at typical and fast (47,323 nets) and fails at slow on
one clock leaf net, 0.001 fF over its limit. That miss stands open.

.. code-block:: text

   spef_check: FAIL slow, 47323 nets, 1 faults, tolerance 25.0 % or 2.50 fF a net, 3.0 % on the sum
   FAULT slow net clknet_leaf_13__00978_: total 11.462 fF, sign-off 8.961 fF, difference +2.501 fF (+27.9 %), limit 2.500 fF

Not run on run 54: ``make eco-held-ndr``, ``make antenna-strict``, ``make
mutant-ports`` on the sign-off's survivors (the bench's own mutant run
traced survivors 1, 8, 12 and 102, verification plan, section 6.6), the
enable path report and the gate latency table.
