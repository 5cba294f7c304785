.. ============================================================================
.. dft_1.rst : scan chains, BIST cycles and a BIST fault run
.. ============================================================================

=====================================================
Run Record: Scan and Memory BIST on the Final Netlist
=====================================================

1 Run
=====

The scan shift and netlist BIST checks were extended so that their summaries
give the chain lengths, the shift clocks, the BIST cycle count and the exit
cycles, and so that the BIST check also makes a fault run, which must end
with ``mbist_fail`` high. Both checks and their ``-bad`` targets were run by
``make -k scan_shift bist_netlist scan_shift-bad bist_netlist-bad`` with the
checks at commit 0e222f4, in the check folder ``build/dft_dev/checks``.

The layout was the final database ``8_final.odb`` (MD5 a2e2ed2e) and DEF
(MD5 684052f7) of the flow folder, rebuilt after run 26 by ``make gds`` from
commit 4b40f1a with the working tree's change of the ``rst_n`` input delay
to 5.5 ns in the common constraints, which was not committed at the time.
That layout has no number in the run table. Its chain list differs from that
of run 26 in order, and its chain lengths are the same. The inputs were
copied before the checks read them, and the copies matched the flow
folder's files by MD5. The netlist was written from the copied database. The
four targets took 26.4 s.

2 Scan Chains
=============

The bench holds ``test_mode`` and ``scan_en`` at 1 and drives ``clk`` and
``s_axi_aclk`` at 40 ns each (25 MHz) with aligned rising edges. Each chain
was traced through the netlist from ``scan_out`` back to ``scan_in`` and
matched the flow's chain list flop by flop, and every chain shifted its
64-bit pattern at its listed length. The check's summary gives the chains in
the following table.

=========  ==============  ======  =======  ======
Chains     Domain          Listed  Shifted  Result
=========  ==============  ======  =======  ======
0 to 6     ``clk``         443     443      pass
7          ``clk``         444     444      pass
8 to 13    ``clk``         443     443      pass
14         ``clk``         444     444      pass
15         ``s_axi_aclk``  101     101      pass
=========  ==============  ======  =======  ======

.. code-block:: text

   6748 scan flops, longest chain 444, shortest 101
   shift clocks clk 40.000 ns and s_axi_aclk 40.000 ns, 444 shift cycles a load, 17.76 us
   scan_shift: PASS 16 chains shift the pattern at their listed length

3 Memory BIST
=============

The bench releases both resets, raises ``mbist_en`` 1 ns after a rising edge
of ``s_axi_aclk`` and counts rising edges of ``clk`` until ``mbist_done`` is
high at a falling edge. It holds ``mbist_en`` for 200 cycles after
``mbist_done``, then lowers it and counts the cycles until ``mbist_done``
and ``mbist_fail`` are both low. The clean run must end with ``mbist_fail``
low. The fault run forces ``A_DOUT[40]`` of
``u_corner_turn.g_tile[2].u_tile.u_macro`` to 0 from time zero and must end
with ``mbist_done`` and ``mbist_fail`` high. Both must raise ``mbist_done``
within 5,120 + 16 cycles, hold it, keep both results known and clear them
within 8 cycles of the exit. The results are given in the following table.

=========  ==========  ====================  ==============  ======
Run        Done after  ``mbist_fail``        Cleared after   Result
=========  ==========  ====================  ==============  ======
clean      5,130       low throughout        3               pass
fault      5,130       rose after 1,545,     3               pass
                       held to the exit
=========  ==========  ====================  ==============  ======

The 5,130 cycles (44.61 us at 8.695 ns) are the 5,120 accesses of the
specification's section 10, two synchronizer stages, three cycles from the
synchronized request to the first access, and five cycles of read, compare
and result registers behind the last access. The stuck-at-0 bit was first
read as 1 in the element up (r1, w0) at address 0, after 5 + 512 + 1,024
cycles and the compare pipeline. The controller runs to its end after a
miscompare, so ``mbist_done`` rose at the same cycle as in the clean run.

.. code-block:: text

   bist_netlist: fault run on build/dft_dev/checks/bist_netlist/fault/sim.log
   mbist_done after 5130 cycles of mbist_en, bound 5136, 44.61 us at 8.695 ns
   mbist_fail rose after 1545 cycles, at the end 1
   unknown result samples 0, mbist_done at the end 1
   mbist_done and mbist_fail low 3 cycles after mbist_en fell, bound 8
   bist_netlist: PASS fault run

4 Bad Inputs
============

Each ``-bad`` target failed its check with the expected fault, as the
following table gives.

================  ============================================  ==================================
Target            Bad input                                     Check's verdict
================  ============================================  ==================================
scan_shift-bad    scan enable of the flop at position 200 of    chain 5 gives no known bit, the
                  chain 5 tied low in a netlist copy            other 15 pass
bist_netlist-bad  ``A_DOUT[5]`` of ``u_bank_l0.u_macro``        clean run refused, ``mbist_fail``
                  forced to 1 in a copy of the bench            rose after 521 cycles
bist_netlist-bad  the unchanged bench run as a fault run        fault run refused, ``mbist_fail``
                                                                stayed low
================  ============================================  ==================================

5 Other Checks and What Was Not Run
===================================

``make -k own-checks`` on the same layout, in ``build/dft_dev/own``, passed
six of its seven checks. The reset path check failed, as the following
line shows. That path is outside this record.

.. code-block:: text

   reset_path: FAIL rst_n to s_axi_awready, slack -0.181 ns

``make signoff`` was not run, so the sign-off command did not judge this
layout here. The simulations ran without delays on the kit's functional
SRAM models, whose contents start unknown and fail only where forced, so
they show function, not timing. The fault run plants one stuck bit in one
macro. Faults between cells of one word, address faults and faults of the
compare registers in the wrappers were not planted. The scan bench shifts
and does not capture, and chain 15 was shifted together with the core
chains, not alone. The exit was checked on ``mbist_done`` and
``mbist_fail`` only. The return of the functional logic after the exit is
checked in the RTL bench's BIST run, and not on the netlist.

6 Signed-Off Layout
===================

The own checks ran again on the layout of run 29, the signed-off one, at
commit 3d990c1, and gave the same chains and cycle counts. Every chain
shifted its pattern at its listed length (13 chains of 443 flops and 2 of
444 on ``clk``, 101 on ``s_axi_aclk``, 6,748 scan flops), the clean BIST run
ended with ``mbist_done`` after 5,130 cycles and ``mbist_fail`` low, and the
fault run set ``mbist_fail`` at cycle 1,545. The reset path check passed by
0.321 ns on that layout.

.. code-block:: text

   scan_shift: PASS 16 chains shift the pattern at their listed length
   bist done_cycles 5130 bound 5136 fail_cycles -1 unknown 0 done_at_end 1 fail_at_end 0
   bist done_cycles 5130 bound 5136 fail_cycles 1545 unknown 0 done_at_end 1 fail_at_end 1
   bist_netlist: PASS fault run
