.. ============================================================================
.. signoff_5.rst : full sign-off of the layout of run 32, recorded
.. ============================================================================

=====================================================
Run Record: Full Sign-Off of Release 1.3
=====================================================

1 Result
========

``signoff run signoff/matadi.toml --record`` was run on the repository at
commit 1fc3917, with the layout of run 32 in ``build/flow`` (final DEF
sha256 e3291cef0fdf, GDS sha256 adcff94cafb9). The DRC check ended 4,342 s
after the start and every other check within 1,804 s, while a second full
sign-off of the same layout ran beside it from a clean checkout. It gave
SIGNOFF PASS. The configuration takes power and drop at the slow corner, as
the locked limits now require, and simulates the kit's SRAM models with the
bench's fault module bound into them. The list of pending items was empty. Its verdict lines are excerpted below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  placement    3 of 3 items passed, 315 s
   PASS  bench        16 of 16 items passed, 422 s
   PASS  macros       15 of 15 items passed, 565 s
   PASS  parasitics   3 of 3 items passed, 580 s
   PASS  electrical   37 of 37 items passed, 582 s
   PASS  slack        84 of 84 items passed, 593 s
   PASS  corners      18 of 18 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 598 s
   PASS  crossings    8 of 8 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 778 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  exceptions   3 of 3 items passed, 1025 s
   PASS  constrained  33 of 33 items passed, 1030 s
   PASS  clocks       32 of 32 items passed, 1032 s
   PASS  power        4 of 4 items passed, 1043 s
   PASS  sdc          39 of 39 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  rtl          7 of 7 items passed, 1514 s
   PASS  lvs          12 of 12 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 4342 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matadi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The following table gives the main figures of the run beside those of the
recorded run of release 1.1 (record Full Sign-Off of Release 1.1). The drop
and power of run 30 were taken at the typical corner and those of run 32 at
the slow corner, so the two columns differ there by the corner as well as by
the layout. The typical run of run 32 is given in record Tap Currents and
Drop Maps of Release 1.3.

====================================  ==============  ==============
Figure                                Run 30          Run 32
====================================  ==============  ==============
Setup slack, every mode, slow         +0.575 ns       +0.524 ns
Hold slack, every mode, fast          +0.065 ns       +0.063 ns
Static drop, VDD                      10.18 mV, typ   9.44 mV, slow
Static drop, VSS                      10.70 mV, typ   9.67 mV, slow
Power at the IR load                  166.3 mW, typ   137.4 mW, slow
SRAM power at the IR load             134.0 mW, typ   110.9 mW, slow
Synthesized cells                     31,720          31,636
Placed cells, fill left out           48,652          51,027
Cell area, macros left out            810,373 um2     826,762 um2
Wire length                           3,591,287 um    3,605,657 um
Timed endpoints                       68,517          68,517
Excepted endpoints                    8               8
Bench runs, gate-level runs           12, 24          12, 24
Mutants, all and control              28/30, 19/20    28/30, 19/20
Lines and branches covered            99.6%, 99.0%    99.6%, 99.0%
DRC, LVS, router markers              0, clean, 0     0, clean, 0
====================================  ==============  ==============

The placed cells and cell area of run 32 include the 1,044 spare cells
(9,522 um2). The bench, gate-level and mutant checks ran the kit's SRAM
models; the gate-level check passed all twelve runs on the synthesized and
the final netlist of run 32, from three random starts and from all ones,
with the memory faults of ``test=directed`` taken by the same two macros.
The RTL check proved 6,557 of 6,745 registers' next states and rests on the
check's random runs for the rest, as on earlier layouts. The DRC check
reports that density was not checked.

The own checks were run on the same layout by ``make own-checks`` with the
final database and DEF; all passed.

.. code-block:: text

   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5319 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.208 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.153 ns, limit 0.600 ns
   hold_buffers: PASS 1.59% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.109 ns

``runs/signoff.csv`` now holds the figures of this run under the name
``matadi``. The rows named ``matadi_eco`` are those of release 1.2's ECO
configuration, which stands in that release's commit.
