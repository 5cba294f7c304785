.. ============================================================================
.. closure_4.rst : the 125 MHz grade, from the failing groups to the layout
.. ============================================================================

=====================================================
Run Record: Closure of the 125 MHz Grade
=====================================================

1 Runs
======

Every run below was built with 8 threads from synthesis on the frozen
outline, pins and taps, with the flow's 125 MHz mode file (8.0 and 16.0 ns)
unless the table says otherwise. Figures at placement and after the tree are
the flow's own at the slow corner with estimated wires: ideal clocks at
placement, propagated clocks after the tree. Runs 33 to 39 went as far as
the table says and were not kept.

====  ===========================================  ================  ========  ========  =========
Run   What changed                                 Stage reached     Setup     Hold      Reset
                                                                     (ns)      (ns)      path (ns)
====  ===========================================  ================  ========  ========  =========
32r   Release 1.3 rebuilt at 8.695 ns, for its     clock tree        +0.461    +0.082    not read
      tree (same netlist as run 32)
33    Release 1.3's RTL at 8.0 ns                  clock tree        -0.014    +0.098    -1.306
34    One ready flag for the three ready pins      clock tree        -0.234    +0.100    -0.420
35    Adds fourteen BIST write-data registers,      clock tree        +0.058    +0.066    -0.217
      macro clock pins one tree level above the
      leaves
36    Three ready flags, each beside its pin       clock tree        +0.044    +0.062    -0.176
37    Adds a reset buffer for each flag; the       GDS, failed the   +0.085    +0.038    -0.022
      flags' clock led up the AXI tree             spare check       routed    routed    routed
38    Macro clock pins on nets within 250 um       clock tree        -0.144    +0.044    not read
      only, else on leaves
39    Macro clock pins left to the tree builder    clock tree        +0.106    +0.092    not read
40    Run 39 with the spares at their units'       GDS               +0.091    +0.086    -0.243
      registers; the flags' removal took a delay                     routed    routed    routed
      cell
41    Adds the flags' clock buffer sized for       GDS               +0.075    +0.041    +0.002
      the lead                                                       routed    routed    routed
42    Adds a buffer beside each flag for its       GDS               +0.080    +0.041    +0.015
      scan load                                                      routed    routed    routed
====  ===========================================  ================  ========  ========  =========

The reset path column gives the worst of the three ready pins by the own
reset path check (``scripts/reset_path.tcl``), on the tree's estimate or on
the flow's extraction of the routed layout where the table says routed;
run 42's is read on the sign-off's slow parasitics, on which run 41's was
-0.011 ns. Run 33's figure is that of the release 1.3 check, which timed
the path through the clear pins of the ready registers. Run 41 passed the
full sign-off of ``signoff/matadi_125.toml`` (SIGNOFF PASS, setup
+0.153 ns, hold +0.068 ns); run 42 is the layout of the 125 MHz grade.

2 What Fails at 8.0 ns
======================

Run 33 took release 1.3's RTL through placement and the clock tree at
8.0 ns (``build/base125``). ``make endpoint-groups`` sorts every setup
endpoint under 1 ns of slack into the design's groups. The following table
gives the worst slack of each group and, in brackets, its failing endpoints,
in func; bist read the same except where noted.

===============================  ================  ===========================
Group                            Placement         After the tree
===============================  ================  ===========================
Macro reads                      +0.077 (0)        -0.014 (4); bist -0.002 (1)
Other macro inputs               none under 1 ns   +0.040 (0)
Bank write-back                  none under 1 ns   none under 1 ns
Butterfly arithmetic             +0.417 (0)        +0.322 (0)
Window multiplier                +0.373 (0)        +0.270 (0)
Sign count, maximum, exponent    none under 1 ns   +0.723 (0)
AXI and register file            none under 1 ns   none under 1 ns
Ports                            +0.875 (0)        +0.559 (0)
Memory test                      +0.827 (0)        +0.350 (0)
Other                            +0.414 (0)        +0.297 (0)
===============================  ================  ===========================

Every failing endpoint is a tile macro's read into its memory-test compare
register:

.. code-block:: text

    1.690 ^ u_corner_turn.g_tile[2].u_tile.u_macro/A_CLK
    6.822    8.512 ^ .../u_macro/A_DOUT[12] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.156    8.667 v _25211_/Y (sg13g2_nand3_1)
    0.194    8.861 ^ _25216_/Y (sg13g2_a22oi_1)
    0.130    8.992 v _25217_/Y (sg13g2_a21oi_1)
             8.992 v u_corner_turn.g_tile[2].u_tile.bist_miss[1]$_DFF_PN0_/D
    capture clock 9.473, uncertainty -0.260, CRPR +0.114, setup -0.350
    slack -0.014

The next macro read, into the engine's tile capture registers, had
+0.198 ns. The only macro input near the limit was the memory test's write
data, one register with 832 data inputs and 1.8 ns of hold delay cells on
its trunk (+0.040 ns into a look output macro). Run 34, the same tree
settings on an RTL that differs only in the ready flag, came out with a
deeper tree (mean arrival 1.72 against 1.55 ns) and missed the same reads
by 0.234 ns at 20 endpoints, so the tree alone moves this group by
0.2 ns.

3 The Clock Tree
================

``make clock-levels`` walks the ``clk`` tree from the port to every sink
and counts the cells on the way by kind. Run 32's tree was read from the
rebuild 32r, whose tree stage gave run 32's figures (+0.461 ns setup,
+0.082 ns hold).

=============================  ==============  ==============  ==============
Figure                         Run 32r         Run 33          Runs 41, 42
=============================  ==============  ==============  ==============
Levels to a register           10 to 12        8 to 10         10 to 12
Levels to a macro clock pin    10 or 11        8               9 or 10
Cells on the tree              1,329           1,191           1,160
Mean register arrival, slow    2.082 ns        1.653 ns        2.167 ns
Largest register arrival       2.158 ns        1.713 ns        2.217 ns
Spread of register arrivals    0.130 ns        0.112 ns        0.117 ns
Mean macro clock arrival       on leaves,      on leaves,      1.923 ns,
                               with the        with the        0.24 ns ahead
                               registers       registers
Hold buffers after the tree    853             700             509, 507
=============================  ==============  ==============  ==============

These figures are those of ``make clock-levels`` on each tree stage, with
wires estimated from placement; runs 41 and 42 share their tree. The own
skew check on run 42's final layout read 0.323 ns at slow and 0.228 ns at
fast, the macros' early clock pins included (limit 0.6 ns).

Levels by cause, in run 32r: the port buffer (one level); the tree's upper
part down to the 32 clock gates of the exponent store, which sit at level 7
or 8; the gate itself; and three or four levels below each gate, since each
gate clocks 112 registers and a leaf drives eight. The builder balances every
other register against those gated branches, so the ungated registers get
10 or 11 tree buffers. In run 33 the gates sit at level 5 or 6 and the same
three or four levels follow them, so every register is two levels higher.
The difference lies wholly above the gates: the builder's upper tree took
four branching levels in run 32r and two in run 33, from the same RTL and
settings at another period and placement. The spare flip-flops add no sink,
since their clock pins are tied, and the 28 macro clock pins hung on leaves
added no level in either run. The depth is therefore set by the gated
branches of the exponent store and by the builder's choice of its upper
levels, which moves with the placement; the comparison run of release 1.3
without spares (9 levels) is one more such move.

The 125 MHz layout keeps the builder's settings (eight sinks a leaf, a skew
limit of 0.3 ns) and leaves the macros' clock pins to the builder as sinks
(run 39). It then clocks the macros on subtrees of their own ahead of the
registers, which the reads need (floorplan description, section 6.1). The
tree is then deeper than run 33's, and its derates cost every long path
more, but the lead gains more than that on the reads, and the macros'
inputs, whose hold is long, need fewer hold buffers.

4 Changes
=========

Each change, its cause and what it gained:

* Ready flags (DR-21, commit 8d32318). Run 33's reset path, ``rst_n``
  through the AXI copy's clear, bypass, link AND, six clear pins and the
  ready register, took 2.05 ns of the 0.74 ns. One flag for the three pins
  (run 34) took 1.16 ns, three flags beside their pins (run 36) 0.92 ns,
  a reset buffer for each flag and a clock lead instead of a delay cell
  (runs 37 and 41) 0.74 ns.
* Memory-test write-data copies (DR-22, commit f132e7b). The write data's
  path into a look output macro had +0.040 ns after run 33's tree; with the
  copies no macro input path lies under 1 ns of slack.
* Macro clock lead (commits b2b3b1d and 8a2e631): runs 35, 38 and 39 above.
* Spare placement (commit 8a2e631): the spare check's distance rule failed
  on run 37 (385 um for the memory test, 316 um for the engine).

5 Reset Path
============

The own reset path check asserts ``rst_n`` 5.5 ns after the AXI edge and
times it to the AXI ready outputs within the 9.5 ns output budget, 0.74 ns
of the 16.0 ns period after the 0.26 ns uncertainty. Before, on run 33
(release 1.3's RTL and check, tree stage):

.. code-block:: text

   5.50 v input external delay
   0.20 5.70 v axi_reset_delay24950/X (sg13g2_buf_1)
   0.21 5.91 v load_slew17460/X (sg13g2_buf_8)
   0.24 6.15 v u_reset_core_in_axi.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.13 6.28 v load_slew21687/X (sg13g2_buf_1)
   0.18 6.47 v u_reset_core_in_axi.u_bypass/X (sg13g2_mux2_1)
   0.11 6.58 v load_slew21690/X (sg13g2_buf_1)
   0.31 6.89 v _36772_/X (sg13g2_and2_1)
   0.43 7.32 v u_axi.s_axi_arready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.22 7.55 v output16826/X (sg13g2_buf_2)
   reset_path: FAIL rst_n to s_axi_arready, slack -1.306 ns

After, on run 42's final layout with the sign-off's slow parasitics
(``make own-checks``):

.. code-block:: text

   reset_path: PASS rst_n to s_axi_awready through its ready flag, slack 0.065 ns
   reset_path: PASS rst_n to s_axi_wready through its ready flag, slack 0.031 ns
   reset_path: PASS rst_n to s_axi_arready through its ready flag, slack 0.015 ns
   reset_path: PASS rst_n through the cleared AXI registers to u_axi.s_axi_rdata[20]$_DFFE_PN0P_/D, slack 7.810 ns

The path is now the port, a reset buffer, the flag's clear to output, one
AND gate and the output buffer. The sign-off's electrical check requires a
buffer between each port and logic; a copy of run 37's final layout without
the reset buffer of one flag and without the output buffer of one ready pin
failed it (``port_buffers: 2 ports meet logic with no buffer or pad
between: rst_n, s_axi_awready``), so the four stages are the least that
the path can have. The flags' removal checks are met by their own clock
buffer, a ``sg13g2_buf_8`` fed two buffers up the AXI clock's delay chain,
which left 0.068 ns of removal at the sign-off's fast corner in run 41; a
delay cell on ``rst_n`` instead (run 40) cost the ready pins 0.24 ns. On
run 41 the check read the flow's own extraction and passed
``s_axi_arready``, the pin farthest from ``rst_n`` (180 um), by 0.002 ns;
on the sign-off's slow parasitics, whose RC is 1.12 times the nominal, the
same pin missed by 0.011 ns. The check now reads those parasitics, and run
42 gives each flag's scan load a buffer of its own beside it, which took up
to 0.02 pF of wire off the flag's output. The 0.015 ns on
``s_axi_arready`` is the grade's smallest margin.

6 Against Run 32
================

The following table sets run 42 against run 32, the layout of release 1.3,
per mode. Slack and worst paths are the full sign-off's (records Full
Sign-Off of Release 1.3 and Full Sign-Off of the 125 MHz Grade); the tree,
hold buffer, congestion and own-check figures are the flow's and the own
checks' on each final layout.

===================================  ==========================  ==========================
Figure                               Run 32, 115 MHz             Run 42, 125 MHz
===================================  ==========================  ==========================
Setup, func and bist, slow           +0.524 ns, tile macro read  +0.167 ns, tile macro read
                                     into ``bist_miss[7]``       into ``bist_miss[7]``
Setup, shift and capture, slow       +21.864 ns                  +22.453 ns, ``rst_n``
                                                                 recovery at the corner turn
Hold, every mode, fast               +0.063 ns, write data into  +0.068 ns, removal of
                                     ``u_bank_s2``               ``rst_n`` at a ready flag
Same layout at 115 MHz               (as above)                  +0.862 ns setup, +0.068 ns
                                                                 hold
Clock tree levels, mean arrival      10 to 12, 2.082 ns          10 to 12, 2.167 ns
Macro clock pins                     on leaves                   0.19 to 0.26 ns ahead
Core-clock skew, slow and fast       0.208, 0.153 ns             0.323, 0.228 ns
Hold buffers                         1,186, 1.59% of cell area   1,020, 1.17%
Overflow of the routing stage        45 gcell edges              89 gcell edges
Router markers, antenna nets         0, 0                        0, 0
Synthesized cells                    31,636                      31,797
Cell area, spares included           826,762 um2                 823,638 um2
Power at the IR load, slow           137.4 mW                    149.9 mW
Reset path, worst ready pin          +0.109 ns at 17.39 ns       +0.015 ns at 16.0 ns
===================================  ==========================  ==========================

The grade synthesizes to 161 more cells, among them the six flip-flops and
three gates of the ready flags and the fourteen write-data registers. Power rises with the access rate of
the macros and the clock, by the 125/115 ratio on the SRAMs' share. The
skew figures now include the macros' clock pins, which the tree clocks
ahead of the registers on purpose. The overflowing edges of run 42's
routing stage all routed without a marker.
