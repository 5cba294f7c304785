.. ============================================================================
.. floorplan.rst : outline, macro placement, power grid and taps
.. ============================================================================

=========================
Matadi-SAS Floorplan
=========================

1 Outline
=========

The block is an L: the bounding box less a notch in its upper-right corner,
which takes 40% of the box's width and 45% of its height and holds the range
compressor's output buffer. The die is a rectangle in the layout database.
The notch carries a hard placement blockage and routing obstructions on
every metal, and its rows are cut back to the notch's inner vertical edge.

The outline was derived from the synthesis at BUTTERFLIES = 1 (run 7 of the
run table), with every flip-flop counted at the area of its scan twin, and
frozen. Its figures are given in the following table.

=========================================  ===================
Quantity                                   Value
=========================================  ===================
Standard cells, scan flip-flops counted    675,880 um2
Macros, 14 SRAMs                           1,103,300 um2
Starting utilization over the L core       53%
L core area needed                         3,356,943 um2
Side of a square box                       2,023.32 um
Arm height of the square box (45%)         910.5 um
Arm height needed                          985.4 um
Core height, set by the arm                2,189.69 um
Core width from the area                   1,869.60 um
Bottom band width needed                   1,194.48 um
Arm strip beside the corner-turn macros    319.12 um (300 um needed)
=========================================  ===================

The arm must hold four 512x64 macros (191.34 um each), two channels of
70 um, the 10 um gap between the two pairs and one channel towards the bottom
band, 985.4 um in all. At 45% of the box's height this needs a core of
2,189.7 um, more than the square box's 2,023 um, so the box is made taller
and the width follows from the area. The bottom band holds both bank sets in
one column, so it needs only one bank's width, a keep-out and 400 um for the
engine (1,194.48 um), and the width from the area binds. With the bank sets
side by side the band would need 1,968.96 um, which at the arm's height gives
49.9% utilization. The strip of the arm beside the corner-turn macros is the
only route from the arm to the engine, and the floorplan stops if it is
narrower than 300 um.

The frozen outline, snapped to the site grid (0.48 um by 3.78 um), is given
in the following table. The flow settings hold the core size, so a later
netlist is placed in the same outline, and the floorplan step prints the
size that the netlist would give for comparison.

=====================================  ===========================
Item                                   Value
=====================================  ===========================
Die                                    1,889.76 x 2,215.08 um
Core                                   1,869.60 x 2,192.40 um
Core margin (left and bottom)          10.08 um and 11.34 um
Notch on the die                       x >= 1,133.86, y >= 1,218.29
Notch size                             755.90 x 996.79 um
L core area                            3,344,484 um2
Utilization at the floorplan           53.2%
Utilization after placement            53.6% (run 16)
=====================================  ===========================

2 Macro Placement
=================

Every macro is placed in R0 or MX by a query on its master and instance
name, in the order of the index in its name, at positions computed from the
outline. The pins of these SRAMs lie on the bottom edge in R0 and on the top
edge in MX, so two macros face each other across a channel when the lower
one is mirrored. The spacing follows the values below.

=====================================  ==========
Spacing                                Value
=====================================  ==========
Channel between facing tile macros     70 um
Channel between facing bank macros     100 um
Gap between the backs of two pairs     10 um
Keep-out around each macro             10 um
Bank column to the right edge          100 um
=====================================  ==========

The resulting placement is listed in the following table, with the lower
left corner of each macro on the die.

================================  ==============  ==================  ======
Macro                             Region          Lower left (um)     Orient
================================  ==============  ==================  ======
``u_corner_turn.g_tile[0]``       arm, pair 1     10.08, 1,288.98     MX
``u_corner_turn.g_tile[2]``       arm, pair 1     10.08, 1,550.32     R0
``u_corner_turn.g_tile[1]``       arm, pair 2     10.08, 1,751.06     MX
``u_corner_turn.g_tile[3]``       arm, pair 2     10.08, 2,012.40     R0
``u_bank_s2``                     band, column    995.04, 975.24      MX
``u_bank_s3``                     band, column    995.04, 1,139.60    R0
``u_bank_s0``                     band, column    995.04, 737.10      MX
``u_bank_s1``                     band, column    995.04, 901.46      R0
``u_bank_l2``                     band, column    995.04, 498.96      MX
``u_bank_l3``                     band, column    995.04, 663.32      R0
``u_bank_l0``                     band, column    995.04, 260.82      MX
``u_bank_l1``                     band, column    995.04, 425.18      R0
``u_look_buffer.g_out[0]``        band, bottom    1,026.40, 11.34     MX
``u_look_buffer.g_out[1]``        band, bottom    1,463.04, 11.34     MX
================================  ==============  ==================  ======

The corner-turn macros are paired by the read select: the corner turn reads
either macros 0 and 1 or macros 2 and 3, so the select of each output word
chooses between macros 0 and 2, or between 1 and 3. Each such pair faces one
channel, which holds the select and the capture register. The upper pair is
flush with the top edge and every macro is flush with the left edge.

The bank sets follow the data flow of the band. The engine reads the tile
words that come down the arm's strip, and reads and writes both bank sets,
set S in the forward passes and set L in the inverse passes, and the look
buffer drains set L into the output macros at the bottom edge. The eight
banks therefore stand in one column under the notch, set S in the upper two
pairs and set L in the lower two, next to the look buffer. The column is
flush with the notch's lower edge and stands one bank channel from the right
edge, so that every bank channel opens at both ends, to the left towards the
engine and to the right into the channel along the edge, which leads down to
the look buffer. The look buffer macros are flush with the bottom and right
edges with their pins facing up. The engine takes the middle of the band,
between the strip's outlet and the column.

Cells of the butterflies and the window unit, which keep their modules in
synthesis, get a padding of two sites on each side in placement.

3 Regions and Pins
==================

The exponent store is held in an inclusive region at the upper left of the
bottom band, below the corner-turn macros and beside the strip's outlet,
where the engine's alignment stage, the store's only reader, takes the tile
words. The region spans x 10.08 to 794.56 um and y 457.38 to 1,205.82 um,
sized for the store's cells at 55% of its area. Its cells are the store's
named flip-flops and clock gates and every combinational cell whose outputs
feed only the store, such as its write and read multiplexers, 12,064 cells
in run 16. Repair cells that land inside the region join it before
legalization, 966 in run 16. No cell of the store lies in the arm.

Each of the six macro channels, four between bank pairs and two between
tile pairs, holds a region of its own for the cells that serve its pair
alone: the wrappers with their BIST compare registers, the registers that
capture the read data with their read select, and the registers and gates
that drive only the pair's address and enables, traced back from the macro
pins. Repair cells that land in a region join it. Without the regions the
placer filled the channels with engine logic, and the mouths of the bank
channels, the only way out past the macros' blocked Metal1 to Metal4,
overflowed by up to 500 gcell edges (runs 16 to 18). With them the macro
channels route with no overflow (run 21). Every load of a constant gets its
own tie cell, so that no tie net is buffered across the die.

The signal pins are spread evenly over free stretches of their edges, in the
order of name and bit, as the following table gives. Pins on the left and
notch edges are on Metal3 and those on the bottom edge on Metal4, 1.0 um by
0.2 um. No pin lies on the notch's outer edges.

=====================================  =====  ==========================================
Interface                              Pins   Stretch
=====================================  =====  ==========================================
Clocks, resets, AXI4-Lite, test        135    left edge, y 31 to 437 um, below the
                                              exponent store's region
Input stream                           42     notch inner edge, y 1,238 to 2,195 um
Look output                            74     bottom edge, x 700 to 996 um, left of
                                              the look buffer macros
=====================================  =====  ==========================================

4 Power Grid
============

The grid is built before placement on the nets VDD and VSS. The layers are
listed in the following table. Signals route on Metal2 to Metal5, and
TopMetal1 and TopMetal2 carry supply only.

==========  ==========  ===========  ============  ===================================
Layer       Direction   Width        Pitch a net   Extent
==========  ==========  ===========  ============  ===================================
Metal1      horizontal  0.44 um      7.56 um       cell rails along every row
Metal5      horizontal  2.0 um       20 um         over each macro, across its Metal4
                                                   supply pins
TopMetal1   vertical    6.0 um       60 um         whole L, to the die edge
TopMetal2   horizontal  6.0 um       60 um         whole L, to the die edge
==========  ==========  ===========  ============  ===================================

The macro pins VDD! and VDDARRAY! join VDD and VSS! joins VSS. The rails
connect to TopMetal1 by via stacks at every crossing, the Metal5 straps to the
macros' Metal4 pins and to TopMetal1, and TopMetal1 to TopMetal2. The notch's
obstructions keep every strap out of the notch.

The strap sizes were derived from the budget of 24 mV (2%) on each rail at
about 130 mA per rail, the estimate of 115 mW for the macros and 40 mW for
the cells. The load is taken as uniform over the L core, 3.64e-8 A/um2. The
estimate was made for the wider outline of run 6. The outline of run 7 is
narrower and its taps are nearer to every point, so the estimate still bounds
the drop. A
strap of width w at a pitch p for its net acts as a sheet of R x p / w, which
gives 0.145 ohm on TopMetal2 (0.0145 ohm per square) and 0.21 ohm on
TopMetal1 (0.021 ohm per square), or 0.175 ohm as their geometric mean. The
drop is estimated in the parts given in the following table.

=================================================  ==================  ========
Part                                               Formula             Drop
=================================================  ==================  ========
Spreading from one tap (26 mA), 30 um to 600 um    I R ln(r1/r0) / pi  4.3 mV
Uniform load 1,230 um from the nearest tap         J R L^2 / 2         4.8 mV
TopVia2 arrays near a tap (3 x 3 cuts, 2.2 ohm)    I R                 1.6 mV
Metal1 rails between straps, and via stacks        J R L^2 / 2         0.1 mV
Total per rail                                                         10.8 mV
=================================================  ==================  ========

The estimate leaves a factor of two to the budget. It covers the sign-off
load, which adds each macro at 1.25 times its full-access power, at about
153 mA and 12.7 mV. The Metal5 straps over a 512x64 macro carry about
1.7 mA each, against the layer's limit of 4 mA for a 2 um strap. These are
estimates of this section, not results of the sign-off drop analysis.

5 Supply Taps
=============

The supply enters at five TopMetal2 taps per rail, three on the bottom edge
and two on the left edge. Each tap is a 6 um square pin on a TopMetal2 strap
of its net, and the flow stops if a tap misses its strap. The coordinates
stand in the flow's tap settings, and the sign-off configuration is to list
the same points as its supply sources. They are given in the following table
in um on the die.

======  ====================  ====================
Tap     VDD                   VSS
======  ====================  ====================
B1      283.46, 26.34         283.46, 56.34
B2      944.88, 26.34         944.88, 56.34
B3      1,606.30, 26.34       1,606.30, 56.34
L1      3.00, 746.34          3.00, 776.34
L2      3.00, 1,766.34        3.00, 1,796.34
======  ====================  ====================

The bottom taps sit at 15%, 50% and 85% of the die's width. The left taps sit
near 35% and 80% of its height, so that one feeds the bottom band and one
the arm with the corner-turn macros. The die's height did not change with
the outline of run 7, so the left taps kept their places.

6 Clock Trees
=============

Both clocks are built with at most eight sinks a leaf buffer, the fanout
limit of the kit's Liberty. The placement regions are released before the
tree is built, so that its buffers stand beside their registers. The 28
macro clock pins stay sinks of the tree builder, which clocks the macros on
subtrees of their own a little ahead of the registers: 0.19 to 0.26 ns
before the registers' mean arrival at the slow corner in the tree of the
125 MHz layout, run 42, with wires estimated from placement (closure record
of the 125 MHz grade). Up to release 1.3 the
pins were taken off the clock before the tree and hung on its leaves, which
clocked every macro with its registers. The tree of
``s_axi_aclk`` is delayed to the mean arrival of ``clk``, since the paths
between the two clocks are timed as synchronous paths.

6.1 Macro Reads at 8.0 ns
-------------------------

A read path starts at the macro's clock pin and ends at the first register
behind its data outputs: the compare register of the memory test in the
macro's wrapper, or a capture register of the engine or the look output.
The following budget holds at the slow corner for a 512x64 tile macro, with
the access time from the kit's Liberty and the 5% late derate on it, and the
setup time of the scan flip-flop that the flow puts there.

==========================================  ==========
Item                                        ns
==========================================  ==========
Period                                      8.00
Access time, 6.50 ns x 1.05                 -6.82
Setup uncertainty                           -0.26
Setup of the capture register (scan)        -0.35
Left for wire, logic and clock skew         0.57
Compare of eight bits, three gates          -0.48
Clock derates on the unshared tree          about -0.1
==========================================  ==========

With the macro and its register on leaves of the same depth, the compare
register lacks about 0.01 ns, and the tree's depth moves that by a few
tenths (the closure record of the 125 MHz grade). A lead of 0.19 to 0.26 ns
on the macro's clock, which the tree builder gives when the macros stay its
sinks, covers that, and the macro's inputs lose the same: their write-data
and address paths from registers have more than 1 ns to spare, except the
memory test's write data, which was one register for all 832 data inputs
and now is one register for each macro, placed by the placer between the
controller and its macro. The compare registers take
only the macro's data outputs and the test enables, so the placer draws
them to the macro's pin edge. The compare keeps its three gates behind the
access time: another register stage would change the latency of a miss,
which the bench checks.

7 Scan
======

After the floorplan every flip-flop is replaced by its scan twin under its
own name, with the scan enable on ``scan_en``. After the first global
placement the flip-flops are stitched in 16 chains in a serpentine order over
60 um bands of the die. Chain 15 holds the 101 flip-flops clocked from
``s_axi_aclk`` and chains 0 to 14 the 6,647 flip-flops clocked from ``clk``,
443 or 444 each (run 16). The clock domain of each flip-flop is traced from its
clock pin through clock gates and buffers to the clock port. A chain never
ends on the first stage of a synchronizer, which is a flip-flop of a reset or
level synchronizer whose output feeds the next stage. The repair after
stitching builds a buffer tree on ``scan_en``.

8 Spare Cells
=============

The layout carries clusters of spare gates, so that a later fix of the
logic can be made by changing metal and via masks only. A late fix most
often touches control logic: the AXI slave and the register file, the
bookkeeping queue, the memory test controller, the engine's sequencing and
the look buffer's control. These hold about 480 registers, which the
following table lists by unit with the number of clusters placed beside
them.

=======================  ===============================================  =========  ========
Unit                     Registers that mark the control logic            Registers  Clusters
=======================  ===============================================  =========  ========
AXI slave                ``u_axi``                                        97         2
Register file            ``u_registers``                                  49         2
Bookkeeping queue        ``u_queue``                                      144        2
Memory test controller   ``u_mbist``, ``u_sync_mbist``                    43         2
Engine sequencing        state, pass, phase, index, update, entry and     48         4
                         tile handshakes of ``u_engine``
Look buffer control      drain, issue, read, skid pointers, stream,       99         4
                         busy and release of ``u_look_buffer``
=======================  ===============================================  =========  ========

The engine's sequencing and the look buffer's control are spread over 600 um
and more of the bottom band, so they get four clusters each. A typical
fix adds an inverter, a gate on an enable or a term of a condition, and now
and then a register, so each cluster holds the gates of the following table.
Drive strengths are small, since a spare drives a local net. The inverters
are of size 2, so that one can also serve as a buffer on a longer wire.

=========================  =====  ======  ==========
Cell                       Count  Inputs  Area (um2)
=========================  =====  ======  ==========
``sg13g2_inv_2``           4      4       29.0
``sg13g2_nand2_1``         3      6       21.8
``sg13g2_nor2_1``          3      6       21.8
``sg13g2_and2_1``          2      4       18.1
``sg13g2_or2_1``           2      4       18.1
``sg13g2_xor2_1``          1      2       14.5
``sg13g2_mux2_1``          1      3       18.1
``sg13g2_a21oi_1``         1      3       9.1
``sg13g2_o21ai_1``         1      3       9.1
``sg13g2_tielo``           5      none    36.3
=========================  =====  ======  ==========

The 35 inputs of these gates take five tie cells. A cluster beside control
logic holds a reset flip-flop (``sg13g2_dfrbpq_1``, 49.0 um2) as well, with
one ``sg13g2_tiehi`` for its reset pin, so that a cluster takes 195.9 um2, or
252.2 um2 with the flip-flop. Every input is tied low, the flip-flop's reset pin high,
so that the reset is inactive, and every output is left open. A tie cell
drives eight inputs at most, the fanout limit of the kit's Liberty, and only
inputs of its own cluster. The flip-flop is a plain one, so the scan
stitching, which takes scan flip-flops only, leaves it out of every chain,
and its clock pin is tied low, so the clock tree does not reach it.

Besides the control clusters, clusters stand on a grid of 200 um over the
standard-cell area, without the points nearer than 100 um to a cluster
already placed, so that every part of the logic has spares within about
150 um. No cluster stands in a macro channel's region, which the data buses
need, within 20 um of a macro, or in the notch. A cluster in the exponent
store's region joins the region. The plan aims at 1% to 2% of the
standard-cell area, 6,800 to 13,500 um2 of the floorplan's 675,880 um2.

The spares are placed after the first global placement by a script that
finds the registers of each unit by name and the free places by query of
the macros, regions, blockages and rows. The control clusters stand at the
register nearest the centre of each equal share of their unit's registers,
since the centre itself can fall in a gap between two groups of the unit's
registers, and each cluster is laid in two rows about its place, which the
detailed placement then legalizes. Clusters are placed 25 um from the
macros, so that the legalization keeps the 20 um. The gates and tie cells
are kept from repair, resizing and buffer removal from the start, and the
flip-flops once the clock tree is built, since the tree builder stops at a
flip-flop that it may not change. The final flow step writes the spare-cell
list (name, cell, position and nearest unit) to
``build/flow/reports/spare_cells.tsv``. The figures of run 31 (release 1.3)
and run 42 (the 125 MHz grade) are given in the following table. The grid
found two more free places in run 42.

=====================================  =============================  =============================
Quantity                               Run 31                         Run 42
=====================================  =============================  =============================
Clusters                               44: 16 beside control logic,   46: 16 beside control logic,
                                       28 on the grid                 30 on the grid
Spare flip-flops                       16                             16
Spare cells                            1,044, 236 of them tie cells   1,090
Spare area                             9,522 um2                      9,914 um2
Share of the final cell area           1.17% of 815,393 um2           1.22% of 813,724 um2
=====================================  =============================  =============================

The spare-cell check tests these places on the placed and on the final
design, cell by cell, and also that every spare cell lies on a row. The
clock-tree step removes the regions, so the final design is checked against
the regions of the floorplan. A control cluster must stand within 100 um of
its unit, measured from the centre of the box around its cells to the
centre of the nearest of the unit's registers of the first table. The
following table gives the farthest control cluster of each unit in the
placed design of run 33, release 1.3's RTL and script at 8.0 ns, where the
clusters stood at the centres of their shares, and in the final design of
run 42.

=======================  ==========================  ==========================
Unit                     Run 33, placed (um)         Run 42, final (um)
=======================  ==========================  ==========================
AXI slave                3.9 (``spare_00``)          7.7 (``spare_00``)
Register file            9.4 (``spare_03``)          7.9 (``spare_02``)
Bookkeeping queue        9.2 (``spare_04``)          8.8 (``spare_04``)
Memory test controller   120.8 (``spare_06``)        62.6 (``spare_07``)
Engine sequencing        100.0 (``spare_09``)        12.6 (``spare_10``)
Look buffer control      139.8 (``spare_12``)        11.3 (``spare_13``)
=======================  ==========================  ==========================

In run 33 three clusters stood 100 um or more from their unit, because the
centre of their share fell between two groups of the unit's registers; the
first quarter of the look buffer's control registers reaches from about
x 350 um to x 1,600 um. Run 37, with the memory test's write-data copies
spread beside the macros, put a memory test cluster 385 um and an engine
cluster 316 um from any register of their units, which the check failed and
which moved the clusters to the nearest register of their shares. The memory
test's cluster stands farthest in run 42, at 62.6 um, and the nearest spare
cell stands 24.6 um from a macro.

The starting utilization of section 1 is judged without the spares, as
before.
