.. ============================================================================
.. mutants_1.rst : mutant survivors of the bench and their tests
.. ============================================================================

=====================================================
Run Record: Mutant Survivors of the Bench
=====================================================

1 Result
========

The mutant check of the sign-off configuration was run on the committed RTL
with its fixed draw, 4 jobs, once on the bench before the change and once
after it. The RTL and the draw did not change between the two. The draw over
all modules went from 24 to 26 of 30 caught and now meets its bar of 26. The
draw in control logic stayed at 19 of 20. The following table gives both
runs.

=======================  ==============  ==============  ======
Draw                     Before          After           Bar
=======================  ==============  ==============  ======
All modules              24 of 30, 80%   26 of 30, 87%   85%
Control logic            19 of 20, 95%   19 of 20, 95%   70%
Check time               414 s           373 s
=======================  ==============  ==============  ======

The lines of the two reports are these.

.. code-block:: text

   before  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   before  pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside)
   after   pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   after   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside)
   after   fail pending/*: nothing fails under the pending row matadi:mutants: remove the row

The check as a whole still failed after the change, only because the row
``matadi:mutants`` of ``signoff/pending`` then covered nothing that failed.
A third run, after the row had left the list and the checks of the
concurrent cases of the interface description had been added to the bench,
passed with the same tallies in 413 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 413 s

2 Method
========

Each survivor was simulated on its own with the check's mutated design and
the selection of one mutant, with every port written out in every cycle, in
a scratch copy of the bench. The trace was compared with that of the design
with no mutant on, and the first differing port and cycle, if any, gave the
check. Mutants 1 and 21 were first run in all eleven runs, mutants 5, 11
and 18 in ``test=bist``, and mutant 23 in ``test=backpressure`` and
``test=bist``. The four survivors
that remain were then run in all eleven runs of the final bench. The
following table gives the six survivors of the first run.

====  ==========================================  ============================
No.   Change                                      Outcome
====  ==========================================  ============================
1     Pass-0 block exponent loaded with lane 1    Survives, no port differs
      of index 0, one cycle later
5     March element 4 run upwards                 Survives, no port differs
11    Comparator of bank S1 stuck at no           Survives, no port differs
      miscompare
18    ``mbist_en`` synchronizer never reset       Caught by ``test=bist``
21    Engine's ``tile_last_held`` never reset     Survives, no port differs
23    Fill pointer taken as 0 in the drain        Caught by
      condition                                   ``test=backpressure``
====  ==========================================  ============================

3 Caught Survivors
==================

Mutant 23 lets a range bin drain into output macro 1 only once macro 0 has
passed on its last sample. In the run ``test=backpressure`` the first
difference came at cycle 22,997, right after the first hold: the clean design
showed one idle cycle on ``out_valid`` between range bins 6 and 7, and the
mutant 264. The specification's section 8.3 now says when finished looks
may start to drain, the interface description gives the port's consequence,
and the run requires that after each of its ten holds the next range bin
follows the held one with at most one idle cycle. The mutant fails at the
first hold.

.. code-block:: text

   BENCH FAIL ... test backpressure: hold from output 1537: range bin at output 1792 sent 265 cycles after the one before

Mutant 18 keeps the two synchronizer stages of ``mbist_en`` through a core
reset. No run had a core reset while ``mbist_en`` was high, and the traces of
all runs were equal. With ``mbist_en`` held high across a core reset the
mutant starts the test two cycles early, so ``mbist_done`` rises two cycles
early. The run ``test=bist`` now counts the edges to ``mbist_done`` exactly:
5,130 from the first edge at which ``mbist_en`` is high, and 5,132 from the
release of a core reset 2,000 cycles into the test. The reset comes during a
second BIST entry that finds a look held by ``out_ready`` and the engine on
the burst's last tile. The mutant fails there.

.. code-block:: text

   mbist_done seen 5131 cycles after the rise of mbist_en
   BENCH FAIL ... test bist: mbist_done seen 5131 cycles after the release of a core reset in BIST, expected 5133

The bench counts the edge at which it sees ``mbist_done`` high, one after
the edge at which the output rises.

4 Remaining Survivors
=====================

The four remaining survivors left the port traces of all eleven runs of the
final bench equal to the clean design's in every cycle, and every run
printed ``BENCH PASS``. The following points were seen in simulation of the clean RTL and of
a scratch copy with the mutation, and are not a proof.

Mutant 1 loads the tile's largest exponent plus 2 into the block exponent
with lane 1 of the first operation of pass 0, one cycle late. The value is
the same, since
the tile's exponent is held from the take of the tile, and the register is
read only by the exponent update at the end of the pass, more than 120
cycles later.

Mutant 21 leaves ``tile_last_held`` at its value through a reset. The second
BIST entry of ``test=bist`` was placed so that the engine holds the last tile
of a burst (``tile_last_held`` at 1) when the test hold resets it, and the
burst then runs again in full after the third entry. The register is written
at the take of every tile and read only once a tile has been taken, so the
trace stayed equal.

Mutant 5 runs march element 4 upwards. With good macros every read matches,
and the access count is unchanged. The third BIST entry of ``test=bist`` is
left 4,100 cycles into the test, in element 4. At that exit the clean design
left output macro 0 with 8,128 bits at 1 and bank S1 with 4,096, and the
mutant left both at 0, but every word that the processing reads was written
first, so the burst that follows matched the model and the trace stayed
equal.

Mutant 11 stops the comparator of bank S1 from seeing a miscompare. Only a
failing macro shows it. The bench may not reach inside the block, so it
cannot force a read data bit of one wrapper, and it may not replace the kit's
model of the macro, which the sign-off configuration names. Mutants 5 and 11
would both be caught by a run with a macro model that fails one bit of
bank S1 on a plusarg, named as that macro's model in the sign-off
configuration. That was not done. The own check of BIST on the final
netlist plants one fault in a tile macro and requires ``mbist_fail``, but
the mutant check does not count it and the fault is not in bank S1.

5 Bench Time
============

The bench check of the sign-off configuration passed all eleven runs in
15.2 seconds together, against 15.1 before. The run ``test=bist`` grew from
30,348 to 50,134 cycles and 0.30 seconds. The coverage check reached 99.5% of
the lines and 98.8% of the branches on all eleven runs, and all eleven runs
passed in the four-state simulator. The same figures held with the checks of
the concurrent cases added (15.2 seconds, ``test=framing`` at 101,704
cycles), and the gate-level check then passed all eleven runs on the
synthesized and the final netlist (22 of 22 items).

6 Not Checked
=============

Mutants are drawn in the RTL only, and the survivor traces were compared
for the eleven runs only. No BIST run injects a memory
fault, so ``mbist_fail`` is only seen low by the bench.
