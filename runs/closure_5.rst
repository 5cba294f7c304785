.. ============================================================================
.. closure_5.rst : the clock-gated 125 MHz part, runs 43 to 45
.. ============================================================================

=====================================================
Run Record: Closure of the Clock-Gated 125 MHz Part
=====================================================

1 Runs
======

Runs 43 to 48 synthesized the clock-gated RTL of commit 9ee355d (revision
2's function, 72 clock gates) and were built from synthesis to GDS with 8
threads on the outline, macro placement, pins, taps and grid of release
1.4. Runs 44 to 48 change the clock-tree stage only, so their placed
design is that of run 43. Setup and hold below are the sign-off's timing
check on the sign-off's parasitics (``signoff run ... --only
slack,electrical``), the reset path is the own check on the slow
parasitics of the same run, and the idle power is the standard-cell power
of the idle run at typical (``make power``) with the flow's own
parasitics, against 16.00 mW for release 1.5.

====  ==========================================  ========  ========  ==========  ==========
Run   What changed                                Setup     Hold      Reset path  Idle power
                                                  (ns)      (ns)      (ns)        (mW)
====  ==========================================  ========  ========  ==========  ==========
43    Clock-gated RTL; gates placed at their      +0.150    +0.065    +0.032      8.86
      registers; enable latencies from run 42
44    Tree's slew aim 0.15 ns, leaf span 150 um   +0.176    +0.042    -0.200      7.78
45    Ready flags' clock lead passes over a net   +0.175    +0.061    +0.043      7.78
      at the fanout limit
46    Flags' clock buffer sg13g2_buf_2 or         +0.178    +0.090    -0.186      not read
      larger
47    Flags' clock buffer tried behind a          not read  not read  -0.060      not read
      sg13g2_buf_1
48    Flags' and gates' outputs closed to repair  +0.185    +0.080    +0.040      see the
                                                                                  power record
====  ==========================================  ========  ========  ==========  ==========

Run 45 failed the sign-off's clock slew check: its flags' clock buffer, a
sg13g2_buf_1 chosen for the most removal slack, gave their six clock pins
0.157 ns of slew at the typical corner against the limit of 0.150 ns. Runs
46 to 48 mend that without losing the reset path (section 4). Run 48 is
the layout of release 1.6, and its power is given in the power record of
release 1.6.

2 Clock Gates in the Layout
===========================

The flow finds the 72 gates by their cell and places each at the centroid
of the clock pins that it drives, clear of macros, regions other than its
own and spare clusters, after global placement and again before each
legalization. After detailed placement the mean distance from a gate to
that centroid was 8.6 um. The largest, 217.9 um, is the gate of the
engine's tile read fields (``u_engine.u_gate_tile_read``), whose 17
registers stand in three groups around the exponent store, so that their
centroid falls inside the store's region and the gate stands at its edge.

Placement timed the enables with ideal clocks, the registers at the mean
arrival of run 42's tree and each gate at its own arrival from the table
``flow/gate_latency.tcl``, written from run 42. The 32 exponent-store
gates took their arrivals from the table and the 40 new gates its default
lead of 0.688 ns. After the tree, the timing is read with propagated
clocks. The worst setup slack into a gate's enable at the slow corner
(``make enable-paths``) is given in the following table.

================  ==========================  ==========================
Stage             func                        capture
================  ==========================  ==========================
Placement         +1.117 ns, look buffer's    +24.919 ns, engine's tile
                  skid gate 3                 read gate
After the tree    +1.060 ns, look buffer's    +23.613 ns
(run 48)          skid gate 3
================  ==========================  ==========================

No gate's enable was untimed in either mode, and none had less than the
0.30 ns that placement asks. The look buffer's skid and output gates are
the worst because ``out_ready`` reaches their enables from its port
budget. In run 48 the gates lead their clock's mean register arrival by
0.362 to 0.956 ns at the slow corner (``make gate-latency`` into a build
folder), against 0.654 to 0.724 ns for the store's gates in run 42 and the
default of 0.688 ns. The table was not rewritten from run 48, so that the
layout rebuilds from the committed files as signed off.

The tree builder built a tree below each of the 72 gates, 5,365 sinks in
all, with at most 8 loads on any net behind a gate.

3 The Clock Tree
================

Run 43's tree, read by level and cell on the routed database, was up to 14
levels deep. The tree builder's own slew aim at the registers, about
0.09 ns at the slow corner, strung 88 buffers that drive one buffer each
above the free-running registers, to delay them to the gated branches, and
drove leaves of up to 460 um with 8x and 16x buffers. In the idle run the
493 cells above the gates drew 4.93 mW, more than half of the block. The
registers' clock-pin power changes by under 3% between a slew of 0.1 and
0.3 ns in the kit's Liberty, so runs 44 and 45 set the aim to 0.15 ns
and bound a leaf's span to 150 um. The following table gives the two
trees (``make clock-levels`` and the own skew check).

============================  ===============  ===============
Figure                        Run 43           Run 48
============================  ===============  ===============
Cells on the core clock tree  1,504            1,708
Levels, deepest sink          14               10
Register arrival, slow        2.289 to 2.431   2.013 to 2.118
Skew, slow and fast           0.331, 0.218 ns  0.293, 0.250 ns
Hold buffers                  1,372 (1.63%)    1,169 (1.54%)
Idle power, clock network     5.27 mW          4.21 mW
============================  ===============  ===============

The tree has more cells behind the gates and fewer above them, and only
the latter run in the idle block. Only the one value of the span was
tried.

4 Reset Path
============

With the relaxed aim the AXI clock's tree has one level. The net ahead of
the ready flags' leaf buffer then held eight loads, the fanout limit, so
the search for an earlier clock for the flags found none, and the flow met
the flags' removal with a delay cell on ``rst_n``, which the assertion
pays: the reset path to the ready outputs fell to -0.200 ns (run 44). The
search now passes over a net at the limit to the net ahead of its driver.
In run 45 the flags' clock buffer stands one net up the AXI delay chain,
the flow's removal slack at the flags is +0.090 ns, and the reset path
reads +0.058, +0.050 and +0.043 ns to ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready``.

Run 46 kept the flags' clock buffer at sg13g2_buf_2 or larger for the
clock slew. One net up the AXI delay chain, that size left the ready
outputs 0.040 ns of hold in the flow's estimate, and the hold repair of
the later stages, which works to a margin of 0.10 ns, put a delay cell
between each flag and its output: the reset path fell to -0.186 ns. Run 47
tries each size also behind a sg13g2_buf_1, which delays the flags' clock
by one stage while the larger cell drives the six pins, and kept
sg13g2_buf_2 behind sg13g2_buf_1 with +0.073 ns of removal and output hold;
the routed repair still put hold cells on two of the outputs (-0.060 ns).
Run 48 closes the flags' outputs and their gates' outputs to repair as
well, as their reset branches already were. Its reset path reads +0.058,
+0.040 and +0.043 ns, above release 1.4's +0.015 ns and below the aim of
+0.100 ns, the sign-off's hold is +0.080 ns and the clock slew check
passes.

5 Not Done
==========

* The gate latency table stays run 42's. A run placed with run 48's table
  was not made.
* The spare cells stand in 45 clusters, one fewer than release 1.4's 46:
  the engine's control clusters, placed at its registers, now stand within
  100 um of one point of the 200 um grid, which the spare step then drops.
  The check of the spares passes.
* The placement seed and the span value were not varied.
