.. ============================================================================
.. closure_1.rst : reset path, clock port and worst paths, runs 27 to 29
.. ============================================================================

=====================================================
Run Record: Closure of the Final Layout
=====================================================

1 Result
========

Runs 27 to 29 took the layout of run 26 to sign-off. The locked limits now
give ``rst_n`` a budget of its own, the reset path to the AXI ready outputs
meets it, and the core clock's port drives one buffer. The layout of run 29
passes every check of the sign-off command (record ``signoff_3.rst``) and
every own check. The following table gives the figures before and after.

=======================================  ==============  ==============
Figure                                   Run 26          Run 29
=======================================  ==============  ==============
Setup slack, slow corner, func and bist  +0.266 ns       +0.577 ns
Hold slack, fast corner, every mode      +0.070 ns       +0.096 ns
Reset path, ``rst_n`` to AXI ready       -1.291 ns       +0.321 ns
Removal, ``rst_n`` at AXI synchronizer   not read        +0.120 ns
View against flat, ``clk`` arcs          16 ps           2.7 ps
Hold buffers, share of cell area         2.06%           1.56%
Core-clock skew, slow and fast           0.197, 0.189    0.165, 0.188
=======================================  ==============  ==============

The run 26 figures of the reset path and the views were read with the
earlier 40% reset budget and the earlier views. The setup slack of run 26
was set by the recovery of the core reset's synchronizer from ``rst_n`` at
that budget.

2 Reset Budget and Reset Path
=============================

The limits now time ``rst_n`` from the ``s_axi_aclk`` edge with the 5.5 ns
assertion time that the specification (section 9.2) requires of the chip.
``constraints/common.sdc`` sets that input delay in the functional and BIST
modes, and scan chain 15, which shared the variable, keeps 40% of the AXI
period under a name of its own. ``make reset_path`` applies the same
figure. On the layout of run 27 it still failed:

.. code-block:: text

   reset_path: rst_n asserted 5.5 ns after the s_axi_aclk edge
   reset_path: FAIL rst_n to s_axi_awready, slack -0.181 ns
      0.36    6.18 v hold22836/X (sg13g2_dlygate4sd2_1)
      0.23    6.41 v hold22837/X (sg13g2_buf_2)
      0.28    6.70 v u_reset_core_in_axi.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

Hold repair had put two delay cells on the net that fed the synchronizers of
both domains. Only the core clock's synchronizer needs them, since its
removal check carries the 0.20 ns hold uncertainty between the clocks, while
the AXI domain's copy is the one that clears the ready outputs. The clock
tree stage now splits the core synchronizer's pins onto a buffer of their
own before repair and closes the AXI branch to repair. Run 28 passed by
0.420 ns and run 29 by 0.321 ns; the path of run 29 runs through the input
buffer, one rebuffer, the synchronizer's clear-to-output arc, the bypass
multiplexer, an AND gate and the ready register's clear-to-output arc. The
removal check at the AXI synchronizer keeps +0.120 ns at the fast corner in
sign-off.

3 Clock Port Buffer
===================

The views of run 28 read every ``clk`` arc 11 to 16 ps apart from flat
timing with the drivers of the constraints at the ports. The tree's root
stood about 700 um from the ``clk`` port, so the port drove 73 fF of wire,
which a view can only give as pin capacitance. Run 29 places a buffer inside
the core edge at the port ahead of the root. The largest difference of the
views of run 29 from flat timing, over the three modes at slow and fast, is
2.0 ps without drivers and 2.7 ps with them (``out_data[17]``, clock to
output at slow), against a tolerance of 5 ps. The AXI clock's balance adds
one buffer for the extra latency (12 ahead of its tree, gap -0.032 ns).

4 Worst Paths
=============

The worst path of each path group in the sign-off run of run 29 is given in
the following table, setup at the slow corner and hold at the fast corner,
as ``scripts/path_summary.py`` reads them from the run's reports.

=====  =====  ============  ========  ================================================
Mode   Check  Group         Slack     Class of the worst path
=====  =====  ============  ========  ================================================
func   setup  clk           +0.577    tile macro read data to its BIST compare register
func   setup  asynchronous  +0.855    BIST release register to a write enable's clear
func   setup  s_axi_aclk    +5.248    register file read data to the AXI read data
func   setup  path delay    +5.472    ``s_axi_aresetn`` to the core synchronizer
func   hold   clk           +0.096    look buffer macro enable register to its macro
func   hold   s_axi_aclk    +0.120    ``s_axi_wdata`` input to its capture register
func   hold   asynchronous  +0.120    ``rst_n`` removal at the AXI synchronizer
shift  setup  asynchronous  +22.081   ``rst_n`` through the bypass to a clear pin
shift  setup  clk           +26.619   ``out_ready`` to the look output register
shift  hold   clk           +0.096    as in func
=====  =====  ============  ========  ================================================

The bist mode reads the same as func in every group, and the hold paths of
shift are those of func. The worst slack of each mode and corner is given in
the following table, in ns.

=====  ========  ========  ========  ========  ========  ========
Mode   Setup     Setup     Setup     Hold      Hold      Hold
       slow      typical   fast      slow      typical   fast
=====  ========  ========  ========  ========  ========  ========
func   +0.577    +1.904    +2.259    +0.295    +0.186    +0.096
shift  +22.081   +25.122   +26.833   +0.295    +0.187    +0.096
bist   +0.577    +1.904    +2.259    +0.295    +0.186    +0.096
=====  ========  ========  ========  ========  ========  ========

5 Exceptions
============

The constraints hold two timing exceptions, both on the AXI reset into the
core clock, and no other. The sign-off's exception check passed 3 of 3
items. Case analysis on ``test_mode``, ``scan_en`` and ``mbist_en`` sets
the modes and is not an exception.

=================================================  ==========================================
Exception                                          Reason
=================================================  ==========================================
``set_max_delay -ignore_clock_latency 17.39``      A release up to 9.5 ns after the AXI edge
from ``s_axi_aresetn`` to clock ``clk``            can fall on either side of the core edge at
                                                   8.695 ns, so the clear pins of the AXI
                                                   reset's two-stage core synchronizer are
                                                   bound by one AXI period
``set_false_path -hold`` on the same path          The same synchronizer absorbs a release
                                                   inside the core edge's removal window
=================================================  ==========================================

The flow adds no exception of its own. It keeps the AXI branch of
``rst_n`` and the clock port and balance buffers out of repair with
``set_dont_touch``, which the sign-off timing does not read.

6 Not Checked
=============

The worst paths were read from the five worst paths of each group that the
sign-off reports give, not from a full endpoint listing. The reset path
check times arcs through clear pins at the slow corner only.
