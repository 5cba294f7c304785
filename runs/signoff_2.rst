.. ============================================================================
.. signoff_2.rst : full sign-off of the committed layout of run 26
.. ============================================================================

=====================================================
Run Record: Full Sign-Off of the Committed State
=====================================================

1 Result
========

The first full sign-off of run 26 was made from a copy of the repository,
since it then held two lists of open items. It failed on the crossing entry
of ``mbist_en``, which matched no crossing, and on the missing figures file.
Both were mended: the entry was dropped, and the open items were joined
into ``signoff/pending``. The layout of run 26 was then confirmed up to date
with the committed flow by ``make gds``, whose content stamps rebuilt
nothing, and ``signoff run signoff/matadi.toml -j 8 --record`` was run on the
repository at commit 2334711. It took 63 minutes on 8 cores, 63 of them in
DRC. Its verdict lines are excerpted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  crossings    6 of 6 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 672 s
   PASS  slack        63 of 63 items passed, 804 s
   PASS  clocks       24 of 24 items passed, 1000 s
   PASS  ir           2 of 2 items passed, 1226 s
   PASS  gatesim      22 of 22 items passed, 1234 s
   PASS  rtl          7 of 7 items passed, 1385 s
   PASS  lvs          12 of 12 items passed, 1472 s
   OPEN  mutants      1 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 3778 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN matadi (not signed off): 28 passed; open: mutants; not applicable:
   frozen, rebuilt, levels, faults, record

Every check that applies passes but the mutant check, which stays open on
its row of ``signoff/pending`` with 24 of 30 mutants caught over all modules.
The record check wrote the figures of this run into ``runs/signoff.csv``
and compared none.

2 Figures
=========

The run's main figures are given in the following table. They equal those
of the first full run of the same layout.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Setup slack, every mode and corner     +0.266 ns (func and bist, slow)
Hold slack, every mode and corner      +0.070 ns (fast)
Static drop, VDD                       10.1 mV, 0.845%
Static drop, VSS                       10.7 mV, 0.889%
Register skew at ports                 0.282 ns
Power at the IR load                   165.7 mW, 134.0 mW of it in macros
DRC markers, router violations         0, 0
Synthesized cells                      31,725 (28,652 logic cells)
Cycles per range bin                   1,972
=====================================  ===================================

3 Not Checked
=============

The DRC density rules and the stricter antenna deck of the kit's notes were
not run. The mutant survivors were not redrawn.
