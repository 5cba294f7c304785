.. ============================================================================
.. own_checks_2.rst : own checks of the final layout of run 26
.. ============================================================================

=====================================================
Run Record: Own Checks of the Final Layout
=====================================================

1 Result
========

The seven checks of ``scripts/checks.mk`` were run by ``make -k own-checks``
on the final database of run 26, ``8_final.odb``, its netlist and its DEF,
with the checks at commit 3624ccb, as ``make signoff`` now runs them. The
starting utilization is read on the DEF of the scan stage. The whole target
took 37 s. The following table gives each check's result.

=============  ===================================  ==================================
Check          Input                                Result
=============  ===================================  ==================================
scan_shift     final netlist                        pass, 16 chains at listed length
reset_x        RTL and final netlist                pass, no control output unknown
bist_netlist   final netlist with SRAM models       pass, done after 5,130 cycles
utilization    DEFs of the scan stage and final     pass, 53.20% at the start
clock_skew     final database, slow and fast        pass, 0.197 ns and 0.189 ns
hold_buffers   final DEF                            pass, 2.06% of the cell area
reset_path     final database with extracted wires  fail, -1.291 ns
=============  ===================================  ==================================

The final layout holds 57.2% of the L-shaped core in cells and macros, after
the clock trees, repair, hold buffers and tie cells. No limit applies to that
figure, since the specification's 53% is a starting utilization.

2 Clock Skew
============

The spread of the clock arrival over the 6,675 sinks of ``clk``, the 28 macro
clock pins among them, is given below. On-chip variation is taken off, so
that the figure is the tree's own.

.. code-block:: text

   clock_skew: corner slow, 6675 sinks (28 macro clock pins)
   clock_skew: earliest 1.651 ns at u_exponents.g_buffer[1].g_group[10].entry[9][0]$_DFFE_PP_/CLK
   clock_skew: latest   1.848 ns at u_exponents.g_buffer[0].g_group[9].entry[3][5]$_DFFE_PP_/CLK
   clock_skew: PASS corner slow skew 0.197 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.189 ns, limit 0.600 ns

3 Hold Buffers
==============

The hold repair added 1,714 cells of 16,736 um2, 2.06% of the 811,109 um2 of
standard cells. Another 113 delay cells of 1,718 um2 come from the setup
repair and are not counted.

4 Reset Path
============

The reset path check is the one miss. With ``rst_n`` at the specification's
at-speed budget of 6.96 ns after the ``s_axi_aclk`` edge, the clear through
the AXI domain's reset synchronizer reaches ``s_axi_awready`` at 8.92 ns,
1.29 ns after the AXI output budget allows. The point is described in the
design review's open points and listed in ``signoff/pending``.

.. code-block:: text

   reset_path: FAIL rst_n to s_axi_awready, slack -1.291 ns
