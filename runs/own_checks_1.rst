.. ============================================================================
.. own_checks_1.rst : scan, reset, BIST, area, skew and hold checks
.. ============================================================================

=====================================================
Run Record: Own Checks of the Placed Design
=====================================================

1 Result
========

The six checks of ``scripts/checks.mk`` were run on the placed and stitched
design by ``make own-checks``, and each bad input by its target
``NAME-bad``, at commit e23df04. Simulation ran with 4 threads and the layout
scripts with 4. The inputs were copies of the flow's files at the time of the
run, from a flow run on the working tree that is not identified with a run of
the run table. The netlist written from ``6_dpl.odb`` has a SHA-256 sum
starting 314e2167, the placed DEF a7ae7994, the DEF of the scan stage
4ea1e4d9 and the chain list 167c1c32.

The following table gives each check, what it ran on, its result and the
wall time of its make target, the copy of the inputs included.

=============  ===========================  ==================================  ========
Check          Input                        Result                              Wall (s)
=============  ===========================  ==================================  ========
scan_shift     placed netlist               pass, 16 chains at listed length    3.8
reset_x        RTL and placed netlist       pass, no control output unknown     2.9
bist_netlist   placed netlist               pass, done after 5,130 cycles       3.5
utilization    DEFs of scan stage, placed   pass, 53.20% at the start           5.5
clock_skew     placed database              fail, no clock tree                 1.1
hold_buffers   placed DEF                   pass, 0.09% of the cell area        3.5
=============  ===========================  ==================================  ========

``make own-checks`` therefore fails, on the skew check alone, until a clock
tree has been built. The whole target took 15 s with ``-k``.

2 Scan Shift
============

The bench ``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1
and both resets high, and runs ``clk`` and ``s_axi_aclk`` together at 40 ns.
Each chain gets a pattern of 64 bits, a 0110 header, its chain number in
four bits and a single one whose gap to the previous one grows by a bit each
time, so that no shifted copy of the pattern matches itself. The flops start
unknown, so the first known bit at a scan output gives the chain's length,
and the 64 bits that follow are compared. The shift ran 516 cycles, the
longest chain and the pattern with 8 cycles to spare. The cells ran from the
kit's Verilog models without their timing, and the macros from the kit's
functional models.

Before the simulation, ``scripts/scan_shift.py`` traced every chain through
the netlist, from each ``scan_out`` back through buffers, delay cells and
inverters along ``SCD``, and found the flops of each chain in the order of
the flow's chain list. The lengths are given in the following table.

=========  ==============  ======  =======  ======
Chains     Domain          Listed  Shifted  Result
=========  ==============  ======  =======  ======
0 to 6     ``clk``         443     443      pass
7          ``clk``         444     444      pass
8 to 13    ``clk``         443     443      pass
14         ``clk``         444     444      pass
15         ``s_axi_aclk``  101     101      pass
=========  ==============  ======  =======  ======

3 Reset Values
==============

The bench ``tb/reset_x_tb.sv`` drives every input to a known value, holds
both resets low for 8 core cycles from time zero, and releases them together
one step after a rising edge of ``s_axi_aclk``. From the release on it reads
the nine control outputs in the middle of every low phase of ``clk`` for 400
cycles, and ``s_axi_bresp`` and ``s_axi_rresp`` whenever their valid is high.
A write of CTRL, a read of ID and a read of an unmapped address raise each
valid once. On the RTL and on the placed netlist every output was known in
all 400 samples, each response in all of its samples (2 write and 4 read),
and the responses were OKAY, OKAY with the block identifier, and SLVERR.

4 Memory BIST on the Netlist
============================

The bench ``tb/bist_netlist_tb.sv`` releases both resets, raises
``mbist_en`` 20 cycles later and counts core cycles until ``mbist_done``
rises. The specification's section 10 gives 5,120 accesses plus
synchronization. The bench allows 16 cycles on top, for the two synchronizer
stages, the controller's entry and settle states, and the read, compare and
result registers behind the last access. On the placed netlist with the
kit's SRAM models, ``mbist_done`` rose after 5,130 cycles, as in a trial of
the same bench on the RTL, and stayed high for the 200 cycles that followed. ``mbist_fail`` stayed
low and both results stayed known throughout.

5 Utilization over the L
========================

``scripts/utilization.py`` takes the core box from the DEF's rows and the
notch corner from the notch shares of the layout settings, moved inward by
the core margin and down to the site and row grid as the floorplan places it.
It checks that no row reaches into the notch, and divides the area of the
standard cells and macros, fill and decap left out, by the area of the L.
The figures are given in the following table.

===========  ============  ===========  ============  ===========
DEF          L core (um2)  Cells (um2)  Macros (um2)  Utilization
===========  ============  ===========  ============  ===========
Scan stage   3,344,484     676,109      1,103,300     53.20%
Placed       3,344,484     735,073      1,103,300     54.97%
===========  ============  ===========  ============  ===========

The specification's target is a starting utilization of 53%, so it is judged
on the scan stage, the first DEF that holds the scan flops, before placement
and its repairs. The band is 52.5% to 53.5%, the figures that round to the
target. The placed figure is reported without a limit. The floorplan check
``scripts/check_floorplan.py`` divides by the L of the die rather than of the
core, and gives 51.84% and 53.56% on the same two DEFs. The L of the core is
the one that the floorplan sizes.

6 Core-Clock Skew
=================

``scripts/clock_skew.tcl`` walks the network of ``clk`` from its port
through buffers, inverters and clock gates. Where a net of that network has
more than 64 loads, against the library's fanout limit of 8 that a built tree
keeps to, it stops with the message that no clock tree has been built. On
the placed database the port net drives 3,123 loads, and the check failed
at both corners with that message.

With a tree, the script takes the register clock pins of ``clk`` and the
clock pins of the 14 macros, propagates the clocks with the derates removed,
and gives the latest rise arrival less the earliest, at each corner in a
session of its own. The limit is the specification's 0.6 ns. To try this
path, a tree was built with default settings on a scratch copy of an
earlier placed database of the same day, outside the flow and kept in the
build folder only. On it the check read 6,675 sinks, 28 of them macro clock
pins, and gave 0.616 ns at the slow corner, a fail, and 0.428 ns at the fast
corner, a pass. That tree is no result of the flow.

7 Hold Buffers
==============

``scripts/hold_buffers.py`` counts the cells that the repair names
``holdNUMBER``, whatever their master, and divides their area by the area of
all standard cells, macros, fill and decap left out. Delay cells under other
names come from the setup repair and are reported apart. On the placed DEF,
the placement's setup repair had also repaired hold and inserted 63 such
cells (34 BUF1, 1 BUF2, 18 DLYGATE4SD2 and 10 DLYGATE4SD3), with 680 um2 of
735,073 um2, or 0.09%. Six delay cells of other names, 93 um2, were not
counted. On the DEF of global placement, before any repair, the check gave
0.00% with the note that the database has had no hold repair, which is no
failure.

8 Bad Inputs
============

Each check was seen to fail on a bad input, as the following table gives.
Each ``-bad`` target passes only when its check fails with the expected
fault, and fails when the check passes or fails for another reason.

================  =========================================  ==================================  ========
Target            Bad input                                  Check's verdict                     Wall (s)
================  =========================================  ==================================  ========
scan_shift-bad    scan enable of the flop at position 200    chain 5 gives no known bit,         4.3
                  of chain 5 tied low in a netlist copy      the other 15 pass
reset_x-bad       driver of ``in_ready`` cut off the port    ``in_ready`` unknown in 400 of 400  2.3
                  in a netlist copy
bist_netlist-bad  ``A_DOUT[5]`` of ``u_bank_l0.u_macro``     ``mbist_fail`` rose 521 cycles      4.6
                  forced to 1 in a copy of the bench         after ``mbist_en``
utilization-bad   ``tests/cases/utilization_low.def``, a     0.34%, outside 52.5% to 53.5%       0.3
                  small L with two cells
clock_skew-bad    the placed database, without a tree        no clock tree, 3,123 loads on clk   0.7
hold_buffers-bad  ``tests/cases/hold_heavy.def``, two hold   25.71%, 10% or more                 0.4
                  buffers among six cells
================  =========================================  ==================================  ========

The traced chain of the bad scan netlist still matched the chain list, so the
fault was found by the shift and not by the trace.

9 Not Covered
=============

The simulations ran without delays, so they show function only, and timing
rests on the timing checks. The scan bench shifts and does not capture, so
the functional paths into the scan flops in test mode are not exercised. The
reset bench starts from one set of input values and runs 400 cycles after the
release. The memory test ran on the kit's functional models, whose contents
start unknown and never fail unless forced. Clock skew has no result on a
tree of the flow yet, and the hold share will change once the tree stage
repairs hold.
