.. ============================================================================
.. closure_2.rst : scan capture mode, its repair and worst paths, run 30
.. ============================================================================

=====================================================
Run Record: Scan Capture Timing of Release 1.1
=====================================================

1 Result
========

The capture cycle of scan test, with ``test_mode`` high and ``scan_en`` low,
is now a sign-off mode, ``capture``, with the locked limits' 40 ns on both
clocks and 25% of the period on every port. Timed on the layout of run 29,
capture missed one check, and so did shift once the AXI reset kept its
checks in the test modes: the removal of ``s_axi_aresetn`` at the core
domain's synchronizer, by 6.5 ps at the fast corner. The flow now repairs
hold in capture as well as in the functional mode. Run 30 passes every slack
item of the four modes. The following table gives the figures.

==================================================  ==============  ==============
Figure                                              Run 29          Run 30
==================================================  ==============  ==============
Setup slack, slow corner, func and bist             +0.577 ns       +0.575 ns
Hold slack, fast corner, every mode                 +0.096 ns       +0.065 ns
Removal, ``s_axi_aresetn`` at the core              -0.0065 ns      +0.186 ns
synchronizer, shift and capture, fast
Removal, ``rst_n`` at the AXI synchronizer, fast    +0.120 ns       +0.091 ns
Slack items passed                                  82 of 84        84 of 84
Hold buffers, count and share of cell area          not read        954, 1.41%
==================================================  ==============  ==============

The run 29 figures come from ``signoff run signoff/matadi.toml --only
slack`` on the layout of run 29 with the constraints of this record, and
the run 30 figures from the same command on the layout of run 30 (both with
8 jobs, 8 minutes each). Run 30 was built twice, in two folders, and gave the
same netlist and final DEF byte for byte. The full sign-off of run 30
(record Full Sign-Off of Release 1.1) gave the same slack figures.

2 The Capture Mode
==================

``constraints/capture.sdc`` holds ``test_mode`` at 1 and ``scan_en`` and
``mbist_en`` at 0. The tester drives ``clk`` and ``s_axi_aclk`` with one
period of 40 ns and pulses both from the same edge, so both clocks are
created with that period and a rising edge at time zero: a path between
them is launched by one tester pulse and captured by the next, with the
0.20 ns of hold uncertainty between the clocks that the other modes use.
Every port gets 25% of the period, counted from the mean clock arrival of
the registers, as in shift. The mode is listed in the sign-off
configuration, in the crossing entry of the bypassed reset synchronizers
(scheme other, with shift), in the make modes of the constraint checks and
of the hand-off views, and in the flow's repair.

The clock gates' test enables are driven by ``test_mode``, so the gates stay
open in capture, as in shift: no clock gate is timed with its test enable
low in this design. The reset synchronizers are bypassed by ``test_mode``,
so both resets reach the clear pins of the flip-flops directly.

3 The AXI Reset in the Test Modes
=================================

The constraints bound ``s_axi_aresetn`` into the core clock by one AXI
period, with no hold check, because at speed it reaches only the two stages
of the core domain's synchronizer, and a release late in the AXI period can
fall on either side of the core edge. In shift and capture, ``test_mode``
takes the AXI reset past that synchronizer to the clear pins of the core
domain's handshake registers, and the tester changes it within its port
share like every other input. That reason does not hold there, so the
exception now stands only at speed (``port_share`` empty in
``constraints/common.sdc``). In shift and capture the AXI reset is timed
like ``rst_n``, recovery and removal against the core clock's edges.

The removal check that this opened missed on run 29 by 6.5 ps at the fast
corner, at both stages of ``u_reset_axi_in_core``, in shift and capture:

.. code-block:: text

   fail removal/shift/fast_1p32V_m40C: -0.006501 ns (at least 0), s_axi_aresetn to u_reset_axi_in_core.stage[0]$_DFF_PN0_/RESET_B; 2 of 1269 endpoints miss, by 0.01188 ns in all
   fail removal/capture/fast_1p32V_m40C: -0.006501 ns (at least 0), s_axi_aresetn to u_reset_axi_in_core.stage[0]$_DFF_PN0_/RESET_B; 2 of 1269 endpoints miss, by 0.01188 ns in all

4 Repair in Capture
===================

The flow's repair had timed only the functional mode file, with the mode
pins' case analysis lifted for hold, which brings the shift and BIST paths
but not the AXI reset's bypass, whose exception the functional file keeps.
From the clock tree on, each stage now reads the functional file under its
mode's name and ``constraints/capture.sdc`` as a second mode with a slow
and a fast scene of its own (``read_tree_modes`` in ``flow/common.tcl``,
``repair_modes`` in ``flow/settings.tcl``). Hold repair then works on both
modes at once. The stage reports give each scene's worst slack:

.. code-block:: text

   final, run 30
   slow    max  worst 0.539
   slow    min  worst 0.118
   fast    max  worst 2.236
   fast    min  worst 0.067
   capture_slow max  worst 22.532
   capture_slow min  worst 0.118
   capture_fast max  worst 26.793
   capture_fast min  worst 0.067

The repair after the clock tree added 11 hold buffers beside those of run
29's tree stage (748 against 737), and the final layout has 954 hold
buffers, 1.41% of the cell area. The second build of run 30 took 7.3
minutes from synthesis to GDS on 8 threads, beside other runs on the
machine; the time of run 29 on its own was about 5 minutes. The two were not
timed side by side.

5 Worst Paths
=============

The worst path of each path group in the sign-off timing of run 30 is given
in the following table, setup at the slow corner and hold at the fast
corner, as ``scripts/path_summary.py`` reads them from the run's reports.

=======  =====  ============  ========  ================================================
Mode     Check  Group         Slack     Class of the worst path
=======  =====  ============  ========  ================================================
func     setup  clk           +0.575    tile macro read data to its BIST compare register
func     setup  asynchronous  +1.325    ``rst_n`` recovery at the core synchronizer
func     setup  path delay    +5.015    ``s_axi_aresetn`` to the core synchronizer
func     setup  s_axi_aclk    +5.660    register file read data to the AXI read data
func     hold   clk           +0.066    corner-turn write data register to a tile macro
func     hold   asynchronous  +0.091    ``rst_n`` removal at the AXI synchronizer
func     hold   s_axi_aclk    +0.112    ``s_axi_wdata`` input to its capture register
capture  setup  asynchronous  +22.511   ``rst_n`` through the bypass to a clear pin
capture  setup  clk           +26.595   ``out_ready`` to the look output register
capture  setup  s_axi_aclk    +28.451   ``s_axi_bready`` to ``s_axi_bvalid``
capture  hold   clk           +0.066    as in func
capture  hold   asynchronous  +0.091    as in func
capture  hold   s_axi_aclk    +0.112    as in func
=======  =====  ============  ========  ================================================

The bist mode reads as func in every group, and shift as capture. The
worst hold path of each group in capture is the same as in func, since hold
does not depend on the period and the clocks' edges coincide in both.

The worst slack of each mode and corner is given in the following table,
in ns, over setup, recovery and output setup, and over hold, removal and
output hold.

=======  ========  ========  ========  ========  ========  ========
Mode     Setup     Setup     Setup     Hold      Hold      Hold
         slow      typical   fast      slow      typical   fast
=======  ========  ========  ========  ========  ========  ========
func     +0.575    +1.963    +2.297    +0.206    +0.140    +0.065
bist     +0.575    +1.963    +2.297    +0.206    +0.140    +0.065
shift    +22.511   +25.361   +26.939   +0.206    +0.140    +0.065
capture  +22.511   +25.361   +26.939   +0.206    +0.140    +0.065
=======  ========  ========  ========  ========  ========  ========

The sign-off's reports give the worst paths of each group, and a path
between the two clocks is among them only where it is the worst of its
group. ``make capture-paths`` therefore reads the final database with the
parasitics that the sign-off extracted, in a session of its own with the
capture mode file, and gives the worst path of each class that only capture
times:

.. code-block:: text

   capture_paths: slow  max  clk to s_axi_aclk              36.847 ns  register  u_registers.read_seen$_DFFE_PN0P_ -> u_axi.s_axi_rdata[15]$_DFFE_PN0P_
   capture_paths: slow  max  s_axi_aclk to clk              33.997 ns  register  u_axi.write_request$_DFFE_PN0P_ -> u_queue.entry[3][17]$_DFFE_PN0P_
   capture_paths: slow  max  s_axi_aresetn to clear pins    26.478 ns  recovery  s_axi_aresetn -> u_registers.read_data[19]$_DFFE_PN0P_
   capture_paths: slow  max  rst_n to clear pins            22.430 ns  recovery  rst_n -> u_corner_turn.write_enable[1]$_DFF_PN0_
   capture_paths: fast  min  clk to s_axi_aclk               0.108 ns  register  u_registers.read_data[10]$_DFFE_PN0P_ -> u_axi.s_axi_rdata[10]$_DFFE_PN0P_
   capture_paths: fast  min  s_axi_aclk to clk               0.141 ns  register  u_axi.write_data[4]$_DFFE_PN0P_ -> u_queue.entry[0][4]$_DFFE_PN0P_
   capture_paths: fast  min  s_axi_aresetn to clear pins     0.159 ns  removal  s_axi_aresetn -> u_reset_axi_in_core.stage[0]$_DFF_PN0_
   capture_paths: fast  min  rst_n to clear pins             0.068 ns  removal  rst_n -> u_reset_core_in_axi.stage[0]$_DFF_PN0_

That session is not the sign-off's: on the one path that both report, the
removal of ``rst_n`` at the AXI synchronizer, it reads 0.068 ns where the
sign-off reads 0.091 ns. The difference lies in the clock arrival that the
input delay is counted from and in the ports' drivers, which the sign-off
sets from the limits. The capture paths between the clocks keep more than
0.1 ns of hold at the fast corner by either reading.

6 Exceptions
============

The capture mode adds no exception. The only exceptions of the constraints
remain the two on ``s_axi_aresetn`` into the core clock (record Closure of
the Final Layout, section 5), which now apply in func and bist only. No
capture path between ``clk`` and ``s_axi_aclk`` has an exception, so none
needs a proof or an assertion.

7 Not Checked
=============

The worst paths were read from the five worst paths of each group that the
sign-off reports, and from the four classes of ``make capture-paths``. The
capture mode's timing assumes that the tester pulses both clocks from one
edge; a tester that staggers them would need its own constraints. The
launch-on-shift and launch-on-capture at-speed patterns are not timed: the
capture mode is timed at the tester's 40 ns only.
