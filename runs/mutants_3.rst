.. ============================================================================
.. mutants_3.rst : macro faults planted in the kit's SRAM models
.. ============================================================================

=====================================================
Run Record: Kit Macro Models in BIST
=====================================================

1 Result
========

The sign-off configuration now simulates the kit's own models of the three
macros, and the two faults of ``test=directed`` are planted on them. The
design, bench, coverage and mutant checks were run with the fixed draw and 4
jobs, once on the head with the project's former model (``build/mm_before``,
from an export of commit 634250c) and once after the change
(``build/mm_after``). The RTL and the draw did not change between the two,
and both reports list the digests of the RTL, the bench files and
``design.json`` that they read. Both tallies stayed where they were, and
every mutant of the draw had the same verdict. The following table gives
both runs.

=======================  ==============  ==============  ======
Draw                     Before          After           Bar
=======================  ==============  ==============  ======
All modules              28 of 30, 93%   28 of 30, 93%   85%
Control logic            19 of 20, 95%   19 of 20, 95%   70%
Check time               594 s           610 s
=======================  ==============  ==============  ======

The lines of the two reports are these.

.. code-block:: text

   before  pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   before  pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside)
   after   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   after   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside)

Mutants 5 (march element 4 run upwards) and 11 (the compare of bits 7:0 of
bank S1 stuck at no miscompare), which the faults first caught in the run
record Macro Faults in BIST, are still caught by ``test=directed``, with
the same failures as there.

.. code-block:: text

   mutant 5   BENCH FAIL at 92329.780 ns cycle 10617 test directed: macro fault 2: mbist_fail seen -1 cycles after the rise of mbist_en, expected 4592
   mutant 11  BENCH FAIL at 46275.764 ns cycle 5321 test directed: macro fault 1: mbist_fail seen -1 cycles after the rise of mbist_en, expected 1636

The survivors are those of the earlier record: mutants 1 and 21 of the draw
over all modules and mutant 99 of the control draw. They were not traced
again. The coverage check reached 1,121 of 1,125 lines and 515 of 520
branches in both runs, with the same points left uncovered.

2 Change
========

``tb/macro_fault.sv`` holds the fault logic of the former model, with its
plusargs unchanged, in a module that is bound into every instance of the
kit's single-port core. It reads the core's port selection and acts on the
core's memory array and read register: a stuck cell writes its value into
the read register 1 ps after each read of its word, after the core's own
update at that edge, and a coupling fault writes its victim bit in the
array at the edge of the aggressor's write. ``tb/sram_fault_models.sv`` is
removed, and each ``[[macro]]`` entry of the configuration lists the kit's
model of the macro, the kit's core and ``tb/macro_fault.sv``. The plusargs
in ``design.json`` are as before.

The bind was first placed with the bench, in the bench files of
``design.json``. The bench passed, but the design check refused the bind
(``build/mm_bench``, a folder that the next run reused). The file was so
moved to the macro models, where the sign-off admits a model of a macro.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/macro_fault.sv:197 bind SRAM_1P_behavioral_bm_bist

3 Other Runs
============

The twelve runs gave the same lines in both bench checks, with the same
cycle counts, apart from the names of the two instances that take the
faults. ``test=directed`` printed the same derivation and edges.

.. code-block:: text

   macro fault 1 planted in matadi_tb.dut.u_bank_s1.u_macro.i_SRAM_1P_behavioral_bm_bist.u_fault for BIST entry 1: u_bank_s1,sa,45,5,0
   macro fault 2 planted in matadi_tb.dut.u_bank_l2.u_macro.i_SRAM_1P_behavioral_bm_bist.u_fault for BIST entry 2: u_bank_l2,cfid,40,9,fall,12,50,0
   macro fault 1: mbist_fail seen 1636 cycles after the rise of mbist_en, mbist_done 5131
   macro fault 2: mbist_fail seen 4592 cycles after the rise of mbist_en, mbist_done 5131

The bench was also built twice in scratch folders (``build/mm_dev``) with
the bench check's simulator and options, with the former model and with
the kit's, and a module bound into the block took a digest of every output
port at every falling ``clk`` edge. All twelve runs gave the same digests
with both models. With the stuck cell moved to word 46, ``test=directed``
still passed, with ``mbist_fail`` at edge 1,638 as the bench derives it,
and its digest differed, as it must.

The gate-level check (``build/mm_gates``) was run after the final layout had
been written, and the digests of ``1_synth.v`` and ``8_final.def`` were the
same before and after it. It passed on both netlists with the kit's models,
so no netlist run keeps the former model. In all eight runs of
``test=directed`` the faults were taken by
``matadi_tb.dut.u_u_bank_s1.u_macro`` and
``matadi_tb.dut.u_u_bank_l2.u_macro`` alone, with ``mbist_fail`` seen at
edges 1,636 and 4,592.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 483 s

The following table gives the runs in the four-state simulator, from
scratch file lists with the kit's cell and SRAM models, in a scratch folder.

========================================  ========================================
Design                                    Result
========================================  ========================================
RTL, all twelve runs                      pass; ``test=ready_toggle`` 67,338 and
                                          ``test=framing`` 101,706 cycles, since
                                          its random ready patterns differ
RTL, ``test=directed``                    pass, 179,018 cycles, edges 1,636 and
                                          4,592
``build/flow/1_synth.v``,                 pass, edges 1,636 and 4,592
``test=directed``
Netlist of ``8_final.odb`` as             pass, edges 1,636 and 4,592
``make bist_netlist`` writes it,
``test=directed``
========================================  ========================================

The own memory BIST check of the netlist, ``make bist_netlist``, lists the
kit's models through ``scripts/sim_files.py``, as the scan shift and reset
checks do. None of them used the former model, so none was changed. It was
run on the final layout, with ``PLACED_ODB`` and ``CHECK_DEF`` set to
``8_final.odb`` and ``8_final.def`` and ``CHECKS_DIR=build/mm_own``, and
passed both runs.

.. code-block:: text

   bist_netlist: PASS clean run
   mbist_fail rose after 1545 cycles, at the end 1
   bist_netlist: PASS fault run

4 Bad Inputs
============

The following runs were made once each with the scratch build of the kit's
models, and each failed as expected.

=======================================  ==========================================
Bad input                                Failure
=======================================  ==========================================
``+macro_fault1`` on ``u_bank_x9``,      first entry: ``mbist_fail`` seen -1
a name that no macro holds               cycles after the rise of ``mbist_en``,
                                         expected 1,636
``+macro_fault1`` on ``u_macro``,        error: macro fault 1 is planted in 14
which all 14 macros hold                 instances
``+macro_fault1`` at word 64 of          error: the fault does not fit (64 words
bank S1                                  of 64 bits)
=======================================  ==========================================

5 Not Checked
=============

* The stuck cell reaches the read register 1 ps after the read edge. No run
  has delays, so nothing samples the read data in that time, but a run with
  delays could.
* The fault module names the kit's core module and its internal signals. A
  kit release that renamed them would stop the build.
* The fault logic was carried over from the former model and the bench's
  March C- code was written with it, so a misreading of a fault kind common
  to both would not show. The two implementations were compared only
  through the runs above, not for other faults or positions.
* The port digests and the four-state runs were made from scratch builds,
  and are not make targets of the project. The four-state simulator ran
  only ``test=directed`` on the netlists.
* The scan shift and reset checks were not run again, since their inputs
  did not change. The fault of ``make bist_netlist`` is still forced on a
  macro's output pin by name, not planted in the array.
* Mutant 99 of the control draw, and mutants 1 and 21, were not traced
  again.
