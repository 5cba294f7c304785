.. ============================================================================
.. closure_7.rst : runs 50 to 54, the port fixes of release 1.6.1
.. ============================================================================

======================================
Run Record: Closure of Runs 50 to 54
======================================

1 Cause
=======

Four faults at the ports of release 1.6 (the design review, section 8,
DR-23 to DR-26) were mended in the RTL of commit 87d7a6e. Two of them
reach the layout. The AXI reset no longer has a synchronizer in the core
domain, and two port flags, two-stage synchronizers of ``rst_n`` in the
``clk`` domain, gate ``in_ready`` and ``out_valid``. The specification now
bounds the assertion of ``rst_n`` at 1.5 ns after the ``s_axi_aclk`` edge,
and ``make reset_path`` times it through the flags' clear pins to the
stream pins against their output budgets at the next ``clk`` edge:
8.0 - 1.5 - 3.5 - 0.26 = 2.74 ns from the pin to ``in_ready`` and 1.94 ns
to ``out_valid``. The constraints keep ``rst_n`` at 5.5 ns, the latest time
of the specification's limits, so the sign-off also times the flags'
recovery at 5.5 ns against the next ``clk`` edge.

On a rebuild of run 49 (DEF MD5 be1a1a16), the layout of release 1.6,
the check's new section read the clear of ``in_ready`` 6.76 ns after the
pin at an assertion of 0 ns: 1.0 ns of input buffering with the core
synchronizer's removal delay, the synchronizer, the bypass multiplexer,
``func_release`` and 2.6 ns of the ``rst_func_n`` tree. ``make
reset_cross`` on the same layout failed at the AXI reset's core-domain
synchronizer and at registers of the queue, the read data and the sticky
status.

2 Runs
======

Every run synthesized the RTL of 87d7a6e and was built from synthesis to
GDS with 8 threads, on the outline, macros, pins, taps, grid and spare grid
of release 1.6. The figures of the reset path are those of ``make
reset_path`` on the flow's own extraction.

===  ===============================================  ==================  ==================  ==================
Run  Flow                                             AXI readys, 5.5 ns  ``in_ready``,       ``out_valid``,
                                                                                              1.5 ns              1.5 ns
===  ===============================================  ==================  ==================  ==================
50   Run 49's flow                                    +0.061 ns           -0.459 ns           -0.329 ns
51   Stream flags and gates moved to their pins at    -0.063 ns           -1.064 ns           +0.319 ns
     the tree, a sg13g2_buf_4 on the port net for
     each, branches left to the repair
52   Flags and gates at their pins before the port    -0.192 ns           +0.635 ns           +0.619 ns
     buffers, a sg13g2_buf_1 root, one repeater each
     450 um
53   Run 52 with every lead of the ready flags'       +0.037 ns           +0.575 ns           +0.578 ns
     clock searched
54   Run 53 with a sg13g2_buf_2 root and one          +0.037 ns           +0.873 ns           +0.747 ns
     repeater each 600 um
===  ===============================================  ==================  ==================  ==================

In run 50 the flags sat at (710, 285) um, pulled by their scan neighbours,
far from ``in_ready`` at the top of the notch's inner edge, and their gates
drove the pins through the repair's buffers. In run 51 the repair built the
3.3 mm branch to ``in_ready`` as twenty sg13g2_buf_16 and 2.3 ns, and the
two sg13g2_buf_4 on the ``rst_n`` port net slowed the pin for the AXI ready
flags. From run 52 on the flags and gates stand beside their pins, placed
before the ports get their buffers, and each branch is a chain of
sg13g2_buf_8 from a root beside the ``rst_n`` pin, closed to repair.

Run 52's ready flags lost their removal margin in the clock lead search,
which stopped at three levels up on a failing output hold and kept two
levels with 0.019 ns against the margin of 0.025 ns. The delay cell that
then went on the ready flags' branch cost the AXI ready outputs 0.2 ns.
Run 53's search of every lead gave the following slacks in ns, which do
not grow steadily with the lead.

=====  ===========================  ===========================
Lead   sg13g2_buf_8, removal, hold  sg13g2_buf_2 behind the trim
                                    buffer, removal, hold
=====  ===========================  ===========================
0      -0.048, +0.137               -0.201, +0.060
1      +0.003, +0.176               -0.082, +0.113
2      +0.019, +0.109               +0.001, +0.174
3      +0.038, -0.048               +0.026, +0.036
4      +0.043, -0.125               +0.031, -0.007
=====  ===========================  ===========================

Run 53 tries every lead, size and trim and keeps the best, three levels up
with sg13g2_buf_2 behind the trim buffer, and no delay cell follows. Its
first attempt stopped at the end of that search (ODB-0370), because the
trim buffer was marked dont_touch before its input was joined to the
chosen net. Its
flow missed setup by 0.120 ns at the recovery check of the ``in_ready``
flag: with ``rst_n`` at 5.5 ns the branch has until the next ``clk`` edge,
less the flag's recovery time and a clock 0.42 ns earlier than the mean
arrival, and its sg13g2_buf_1 root (0.34 ns) and eight repeaters took
1.67 ns. Run 54's sg13g2_buf_2 root and six repeaters leave that recovery
+0.194 ns in the flow.

3 Run 54
========

Run 54 is the layout of release 1.6.1. Synthesis gave 29,619 cells, of
which 6,771 registers, three more than run 49, and an area of 1,664,156
um2.

=============================  ===============  ===============
Figure, flow's own estimate    Run 49           Run 54
=============================  ===============  ===============
Setup after placement          +0.017 ns        +0.075 ns
Setup, hold after the tree     +0.208, +0.083   +0.003, -0.033
Global route overflow          94 edges         60 edges
Setup, hold, final             +0.144, +0.063   +0.073, +0.046
Router markers, antenna nets   0, 0             0, 0
Cell area                      808,351 um2      812,149 um2
Hold buffers                   1,428 (1.74%)    1,910 (2.34%)
Spare cells                    1,067 in 45      1,044 in 44
                               clusters         clusters
=============================  ===============  ===============

.. image:: img/route_54.png
   :width: 320
   :alt: Routed layout of run 54

The own checks on run 54's final layout, with the flow's extraction, all
passed: 16 chains shift; scan capture compares 466,533 bits of 69 patterns
with the prediction; reset X and the BIST netlist runs pass, with
``mbist_done`` after 5,131 cycles and the planted fault's ``mbist_fail``
after 2,146; utilization 52.70%; skew 0.362 ns slow and 0.287 ns fast;
hold buffers 2.34%; ``make reset_path`` and ``make reset_cross`` as below.
Each own check's bad input failed as it must.

.. code-block:: text

   reset_path: PASS rst_n to s_axi_awready through its ready flag, slack 0.053 ns
   reset_path: PASS rst_n to s_axi_wready through its ready flag, slack 0.037 ns
   reset_path: PASS rst_n to s_axi_arready through its ready flag, slack 0.046 ns
   reset_path: PASS rst_n to in_ready through its port flag, slack 0.873 ns
   reset_path: PASS rst_n to out_valid through its port flag, slack 0.747 ns
   reset_path: PASS rst_n to out_data[21] by the second clk edge, slack 2.229 ns
   reset_path: PASS the test hold to out_data[21] by the second clk edge, slack 4.561 ns
   reset_cross: PASS s_axi_aresetn reaches no endpoint of the clk domain

The bad inputs of the two checks on run 54, without parasitics:

.. code-block:: text

   reset_path: rst_n asserted 5.5 ns after the s_axi_aclk edge, for the stream ports
   reset_path: FAIL rst_n to in_ready through its port flag, slack -3.754 ns
   reset_path: FAIL rst_n to out_valid through its port flag, slack -3.562 ns
   reset_cross: FAIL s_axi_aresetn reaches u_taken/D of the clk domain

The sign-off's layout and timing checks on run 54 in the working tree
(every group but those of the bench, power, IR and the project) passed,
among them slack 84 of 84, crossings 8 of 8, clocks 32 of 32 and lvs 12 of
12. The full sign-off of release 1.6.1 is in record Sign-off and Release
Runs of Release 1.6.1.

4 Not Done
==========

The gate latency table that placement uses stays run 42's. Hold buffers
rose from 1.74% to 2.34% and the spare clusters fell from 45 to 44; neither
was looked into. The reset path check and its bad inputs read the flow's
extraction here, and the sign-off's parasitics in the full sign-off run.
