.. ============================================================================
.. mutants_4.rst : output ports of the mutant survivors of release 1.3
.. ============================================================================

=====================================================
Run Record: Port Digests of the Mutant Survivors
=====================================================

1 Result
========

The full sign-off of the clean checkout of commit 538bf16 (run record
Sign-Off and Release Runs of Release 1.3, section 3) left three survivors
of its mutant check, as the recorded run of run 32 did:

.. code-block:: text

   all      pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside)
   survivor 1 (all): rtl/transform_engine.sv:502: '!operation[4].lane' inverted in 'pass == 4'd0 && operation[4].valid && operation[4].index == 6'd0 && !operation[4].lane', in the logic of u_engine.load_exponent
   survivor 21 (all): rtl/transform_engine.sv:195: u_engine.tile_last_held is never reset
   survivor 99 (control): rtl/transform_engine.sv:686: 'pass == PASS_WINDOW' stuck at 1, in the logic of u_engine.u_window_unit.operand_load

``make mutant-ports`` (``scripts/mutant_ports.py``, commit 88c0e9d) was run
on that sign-off folder. It built the sign-off's mutant bench again, from
the command that the sign-off wrote beside it, with
``scripts/port_digest.sv`` bound into the block, and ran each of the
bench's 12 runs without a mutant, with each survivor, and with mutant 5
(caught by ``test=directed``) as the bad input, in the form that the mutant
check runs them (seed 1, the simulator's random reset). The monitor folds
all 133 output bits into a 64-bit digest at every falling edge of ``clk``
and of ``s_axi_aclk``. The build and the 49 runs took 2.6 minutes at four
jobs.

.. code-block:: text

   mutant_ports: PASS mutant 1 gives the same port digests in all 12 runs: rtl/transform_engine.sv:502: '!operation[4].lane' inverted in ...
   mutant_ports: PASS mutant 21 gives the same port digests in all 12 runs: rtl/transform_engine.sv:195: u_engine.tile_last_held is never reset
   mutant_ports: PASS mutant 99 gives the same port digests in all 12 runs: rtl/transform_engine.sv:686: 'pass == PASS_WINDOW' stuck at 1, in the logic of u_engine.u_window_unit.operand_load
   mutant_ports: PASS bad input: caught mutant 5 changes the port digests in run test=directed,macro_fault1=u_bank_s1,sa,45,5,0,macro_fault2=u_bank_l2,cfid,40,9,fall,12,50,0

So no survivor changed any output port at any sampled edge of any bench
run, up to a collision of the digest. Mutants 1 and 21 are those that the
run record Mutant Survivors of the Bench traced on release 1.1's RTL; this
run repeats that on release 1.3's. Mutant 99 had not been traced before.

2 Mutant 99
===========

Mutant 99 takes the window-pass condition out of the window unit's operand
load, so the operand registers also load on every valid operation outside
window passes. That is the operand isolation of the specification's
section Power Stress, which CTRL.STRESS turns off in every cycle with the
same outputs. Read in the engine, the window unit and the butterflies, the
load inside a window pass is unchanged and the butterflies take the window
product only in a window pass, so the mutant changes switching activity and
no port. The digests agree with that reading on the bench's runs. The
bench may not read inside the design, so no bench run can catch it; the
sign-off's proof that sets such a power-saving enable aside did not decide
within its time, and the mutant check counts it as a survivor.

3 Bad Inputs
============

The comparison was seen to fail: with mutants 0 (the register file's write
take stuck at 1, caught by ``test=smoke``) and 5 added to the survivors
(``--also 0 --also 5``), it printed these lines and ended with exit status
1, while the true survivors passed as above.

.. code-block:: text

   mutant_ports: FAIL mutant 0 changes the ports in 12 of 12 runs (test=axi_reset, test=backpressure, ...): rtl/register_file.sv:71: u_registers.write_take stuck at 1
   mutant_ports: FAIL mutant 5 changes the ports in 1 of 12 runs (test=directed,...): rtl/mbist_controller.sv:68: 'element == 3'd4' stuck at 0 in ...

4 Not Done
==========

* The runs cover the bench's 12 runs from one start each; the equality is
  not a proof over all inputs.
* The monitor samples the ports at falling clock edges only, and is not
  bound in the sign-off's own runs, which it does not change.
* ``make mutant-ports`` needs the mutant folder of a full sign-off run
  (``make signoff``), and is not part of CI.
