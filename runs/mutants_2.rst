.. ============================================================================
.. mutants_2.rst : macro faults in BIST and the mutant survivors they answer
.. ============================================================================

=====================================================
Run Record: Macro Faults in BIST
=====================================================

1 Result
========

The mutant check of the sign-off configuration was run with its fixed draw
and 4 jobs, once on the committed bench (``build/hb_mut_before``) and once
after the change of this record (``build/hb_mut_after``). The RTL and the
draw did not change between the two, and each report lists the digests of
the bench, ``design.json`` and, after the change, the macro model file that
it read. The draw over all modules went from 26 to 28 of 30 caught. The
draw in control logic stayed at 19 of 20. The following table gives both
runs.

=======================  ==============  ==============  ======
Draw                     Before          After           Bar
=======================  ==============  ==============  ======
All modules              26 of 30, 87%   28 of 30, 93%   85%
Control logic            19 of 20, 95%   19 of 20, 95%   70%
Check time               464 s           456 s
=======================  ==============  ==============  ======

The lines of the two reports are these.

.. code-block:: text

   before  pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   before  pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside)
   after   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   after   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside)

Mutant 5 (march element 4 run upwards) and mutant 11 (the compare of bits
7:0 of bank S1 stuck at no miscompare) are now caught, both by the new run
``test=directed``. Mutants 1 and 21 of the draw over all modules and
mutant 99 of the control draw still survive. Mutants 1 and 21 keep the
reasons given in the run record Mutant Survivors of the Bench, section 4:
mutant 1 loads the pass-0 block exponent with the same value one cycle
later, long before the register is read, and mutant 21 leaves
``tile_last_held`` through a reset, which every tile's take rewrites before
any read. Neither was traced again for this record.

A first run after the change (``build/hb_mut_after_try1``, 452 s) planted
the stuck cell of bank S1 at bit 37 and caught 27 of 30 over all modules:
mutant 5, but not mutant 11. The mutated design showed why: mutant 11 is the
compare of the group of bits 7:0 alone (``dout[7:0]`` of bank S1 in its
unrolled loop), not of the whole word as the earlier record described it.
The stuck bit was moved to bit 5, and the run above is the one with that
bit.

.. code-block:: text

   try 1   pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)

2 Change
========

The sign-off configuration now names ``tb/sram_fault_models.sv`` as the
model of all three macros. The file holds one parameterized model with the
macros' ports, written from their operation tables, and one module for each
macro with the kit's name. With no fault plusarg it behaves as the kit's
functional model (section 4). A plusarg ``+macro_fault<N>`` plants a stuck
cell or an idempotent coupling fault in the one instance whose name holds
the given text, for the N-th BIST entry only. The verification
description, section 5.1, gives the format.

The bench has a twelfth run, ``test=directed``, with two fault plusargs.
Its first BIST entry has word 45, bit 5 of bank S1 stuck at 0, and its
second an idempotent coupling fault in bank L2: a fall of bit 9 of word 40
forces bit 50 of word 12 to 0. In each entry the bench requires the first
high ``mbist_fail`` at exactly the edge that it derives from the fault and
the March C- order, a ``mbist_fail`` that stays high, ``mbist_done`` at
edge 5,131 and both outputs low four edges after ``mbist_en`` falls. The
run then places the two requests of the interface description that were
not shown (the verification description, section 5.3).

3 Derived Edges
===============

The verification description, section 5.2, gives the derivation. In short:
access k of the test falls in the cycle after edge k + 5 and a miscompare
in its read raises ``mbist_fail`` at edge k + 8, which the bench sees at
edge k + 9, counting from the first edge at which ``mbist_en`` is high.

=========================  =========  =======  =========  ===========  ===========
Fault                      Element    Address  Access     Rise (edge)  Seen (edge)
=========================  =========  =======  =========  ===========  ===========
Bank S1, word 45 bit 5     2 (r1)     45       1,627      1,635        1,636
stuck at 0
Bank L2, fall of word 40   4 (r1)     12       4,583      4,591        4,592
bit 9 sets word 12 bit 50
to 0
=========================  =========  =======  =========  ===========  ===========

Among the coupling faults between two cells, an idempotent fault in which
a fall of the aggressor forces the victim to 0 with the victim at the lower
address is found only by element 4 read downwards, at its read of the
victim. With element 4 run upwards the victim has been written 0 before the
aggressor falls, and no element finds the fault. The bench recomputes both
orders from the plusarg and prints them.

.. code-block:: text

   macro fault 1 (u_bank_s1,sa,45,5,0): first miscompare at access 1627 (element 2, address 45), mbist_fail expected at edge 1635, seen at 1636
   macro fault 1: mbist_fail seen 1636 cycles after the rise of mbist_en, mbist_done 5131
   macro fault 2 (u_bank_l2,cfid,40,9,fall,12,50,0): first miscompare at access 4583 (element 4, address 12), mbist_fail expected at edge 4591, seen at 4592
   macro fault 2: with element 4 run upwards, no access miscompares
   macro fault 2: mbist_fail seen 4592 cycles after the rise of mbist_en, mbist_done 5131

With mutant 5 on, the second entry saw no ``mbist_fail``, and with mutant
11 on, the first entry saw none, as the mutant check's logs of the two show
(-1 stands for not seen).

.. code-block:: text

   mutant 5   BENCH FAIL at 92329.780 ns cycle 10617 test directed: macro fault 2: mbist_fail seen -1 cycles after the rise of mbist_en, expected 4592
   mutant 11  BENCH FAIL at 46275.764 ns cycle 5321 test directed: macro fault 1: mbist_fail seen -1 cycles after the rise of mbist_en, expected 1636

The coverage check of the sign-off configuration on the twelve runs
(``build/hb_cov``) reached 99.6% of the RTL's lines (1,121 of 1,125) and
99.0% of its branches (515 of 520). The miscompare path of the memory test
controller, which the eleven earlier runs never took, is now reached.

4 Model Against the Kit's
=========================

Three comparisons were run in scratch folders under ``build/hb_dev``, with
files that are not part of the repository.

* Port traces. The bench was built twice in the simulator of the bench
  check, with the kit's functional macro models and with the project's, and
  a digest of every port of the block at every falling ``clk`` edge was
  printed every 4,096 cycles. All eleven runs of the committed bench, and
  ``test=directed`` with no fault plusarg (112,256 cycles, which then fails
  on the missing plusargs but runs its four entry segments and the TILES
  segment), gave the same digests with both models. Three runs
  (``test=bist``, ``test=smoke``, ``test=framing``) were repeated from a
  random start of every variable and memory, with the same result.
* Module against module. The project's three macro modules and the kit's
  behavioural core at the same sizes were driven side by side with the same
  random inputs on both ports, bit masks, write-through, repeated addresses
  and ``A_BIST_EN`` toggled, and their ``A_DOUT`` compared after every
  edge: 1,000,000 cycles for each of three seeds in the two-state
  simulator of the bench check, and 100,000 cycles in the four-state
  simulator with unknown values on single inputs one cycle in 200. No
  output differed. With a fault plusarg the same comparison reported the
  differences that the fault makes.
* Gate level. The gate-level check of the sign-off configuration ran all
  twelve runs on both netlists with the project's models (section 5).

Not shown: no formal equivalence of the two models was attempted, since the
project's model reads plusargs and strings at its start. The comparisons
above cover the input sequences that they drew and those of the runs, not
all sequences. Two clocks of different phase on ``A_CLK`` and
``A_BIST_CLK`` were not driven, since the block ties both to ``clk``, and
timing checks and delays, which the kit's models give only outside the
functional view, are not modelled. The four-state comparison drove unknown
values on inputs, not on the clocks.

5 Bench and Gate-Level Runs
===========================

The bench check of the sign-off configuration passed all twelve runs
twice: in ``build/hb_gates`` (with the gate-level check, 20.3 seconds of
simulation reported) and, after the bench entry's ``seconds`` in
``design.json`` went from 16 to 21, in ``build/hb_bench`` on the final
files (18.1 seconds reported, 68 s with the build). The following table
gives the cycles and the wall time of each run in the second. The cycle
counts of both are the same. ``test=directed`` takes 1.3 seconds. The run
record Mutant Survivors of the Bench reported 15.2 seconds for the eleven
earlier runs. The machine carried other jobs at the time, so the wall
times add up to more than the check's figure. The mutant runs of section 1
and the gate-level run below read ``design.json`` with ``seconds`` at 16,
which is their only difference from the final files.

=======================  ==========  ========
Run                      Cycles      Seconds
=======================  ==========  ========
``test=smoke``           18,710      0.19
``test=workload``        97,612      0.84
``test=ready_toggle``    67,374      0.69
``test=backpressure``    108,546     1.26
``test=centroid_sweep``  1,012,912   8.05
``test=long_burst``      271,152     2.45
``test=core_reset``      72,510      0.54
``test=axi_reset``       66,052      0.63
``test=framing``         101,704     0.89
``test=bist``            50,134      0.40
``test=exponent_queue``  95,048      0.96
``test=directed``        122,848     1.31
=======================  ==========  ========

The gate-level check of the same run passed all twelve runs on the
synthesized netlist (``build/flow/1_synth.v``) and on the final netlist
from ``build/flow/8_final.def``, each from three random starts and from all
ones: 24 of 24 items in 489 s. In both netlists each fault was taken by
exactly one macro, named ``matadi_tb.dut.u_u_bank_s1.u_macro`` and
``matadi_tb.dut.u_u_bank_l2.u_macro`` in the runs' lines, and
``mbist_fail`` was seen at edges 1,636 and 4,592 as on the RTL.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 87 s
   PASS  gatesim      24 of 24 items passed, 489 s

6 Bad Inputs
============

The following runs were made once on scratch copies under ``build/hb_dev``,
and each failed as expected.

==================================================  =============================================
Bad input                                           Failure
==================================================  =============================================
Mutant 5 written into a copy of the RTL             second entry: ``mbist_fail`` not seen
                                                    (expected at 4,592)
All eight compare groups of bank S1 tied to no      first entry: ``mbist_fail`` not seen
miscompare in a copy of the RTL                     (expected at 1,636)
Fault on an instance name that matches nothing      first entry: ``mbist_fail`` not seen
Fault on a name that all 14 macros hold             error: planted in 14 instances, or a word
                                                    or bit that a macro does not have
``ENTRY_LOOK`` one edge late in a copy of the       segment 0: the push at X is taken
bench                                               (expected SLVERR)
TILES write aimed one edge before the marker in     segment 4, checkpoint 0: STATUS.FRAMING set
a copy of the bench, with the edge check off
==================================================  =============================================

The copies of the RTL were built for these runs only. The signed-off RTL
and layout did not change.

7 Not Checked
=============

* Mutant 99 of the control draw survives, as before. It was not traced.
* The fault models plant faults only for a chosen BIST entry. A fault that
  stays through the functional data, a fault in the functional port or in
  the output data path, and faults in tile or output macros are not run.
* Only the group of bits 7:0 of bank S1 and one bit of bank L2 are seen
  failing. The other 13 macros' compare paths are checked only through the
  mutants that the draw picks.
* The two plusargs name instances by text. A rename of the macro wrappers
  would leave the macros fault-free and fail the run, not pass it.
* The four-state simulator ran all twelve runs with the project's models
  once, from a scratch file list with the kit's cell models, and all
  passed with the same cycle counts. It is not a check of the sign-off
  configuration, and its port traces were not compared with the kit's
  models.
* The edge k + 8 of a miscompare rests on the integration description's
  account of the 5,130 cycles and on its 1,545-cycle figure for a tile
  fault. The specification gives the march elements and the access count,
  not cycles.
* The bench's own March C- code and the fault models were written
  together, so a misreading of a fault kind common to both would not show.
  The RTL's ``mbist_fail`` edges agree with the derivation in every run.
* The edge X of section 5.3 of the verification description (1,100 edges
  after the last sample) was read from a simulation of the RTL. The bench
  proves it at the ports, but a change of that timing fails the run rather
  than moving the pushes.
* The check of the mutant tally counts only the draw. The runs of section 6
  are single runs on scratch copies, not make targets of the project.
