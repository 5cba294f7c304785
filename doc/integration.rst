.. ============================================================================
.. integration.rst : notes for chip integration of Matadi-SAS
.. ============================================================================

=====================================
Matadi-SAS Integration Notes
=====================================

1 Placement in the Processor
============================

Matadi-SAS sits between the range compressor and the multilook detector. The
block is an L, a die of 1,889.76 um by 2,215.08 um less a notch of 755.90 um
by 996.79 um in its upper-right corner (x >= 1,133.86 um, y >= 1,218.29 um on
the die). The notch takes the range compressor's output buffer, so the input
stream enters on the notch's inner vertical edge. The look output leaves on
the bottom edge toward the detector, and the AXI4-Lite port, clocks, resets
and test pins use the left edge. The outline and its derivation are given in
the floorplan description.

2 Pins
======

The signal pins are spread evenly over one stretch of their edge, in the
order of the flow's pin lists and, within a bus, in bit order from bit 0.
Pins on the left and notch edges are on Metal3 and those on the bottom edge
on Metal4, each 1.0 um by 0.2 um. No pin lies on the notch's outer edges.
The sides and the order are given in the following table.

==========================  =====  =========================  ===================================
Edge                        Pins   Stretch                    Order
==========================  =====  =========================  ===================================
Left, x = 0                 135    y 31 to 437 um, upward     ``clk``, ``rst_n``, ``s_axi_aclk``,
                                                              ``s_axi_aresetn``, the AXI4-Lite
                                                              signals in the order of the
                                                              interface description,
                                                              ``test_mode``, ``scan_en``,
                                                              ``scan_in``, ``scan_out``,
                                                              ``mbist_en``, ``mbist_done``,
                                                              ``mbist_fail``
Notch inner, x = 1,133.86   42     y 1,238 to 2,195 um,       ``in_data``, ``in_valid``,
                                   upward                     ``in_ready``
Bottom, y = 0               74     x 700 to 996 um,           ``out_data``, ``out_tag``,
                                   rightward                  ``out_valid``, ``out_ready``
==========================  =====  =========================  ===================================

The left stretch ends below the exponent store's placement region, and the
bottom stretch ends left of the look buffer macros, so that each pin lies
next to the logic that it serves.

3 Clocks
========

The chip must deliver ``clk`` and ``s_axi_aclk`` from one clock unit, with
``s_axi_aclk`` divided by two from ``clk`` and the rising edges of the two
clocks aligned at the block's ports. The paths between the two clocks are
timed as synchronous paths, with 0.15 ns of hold margin beyond the common
0.05 ns hold uncertainty for the divider's phase. The chip must therefore
hold the skew between the two clock ports within 0.15 ns at every corner.
There is no synchronizer between the two domains, so clocks from independent
sources are not allowed. Inside the block, the tree of ``s_axi_aclk`` is
delayed to the mean arrival of the ``clk`` tree, so the alignment at the
ports carries through to the registers.

The clock periods in each mode are given in the following table, for the
125 MHz grade and, in brackets, for the 115 MHz part of release 1.3. Both
grades have the same outline, pins, taps and cycle counts.

=========  ===================  =====================  ==========================
Mode       ``clk``              ``s_axi_aclk``         Phase at the ports
=========  ===================  =====================  ==========================
func       8.0 ns (8.695 ns)    16.0 ns (17.39 ns)     rising edges aligned
bist       8.0 ns (8.695 ns)    16.0 ns (17.39 ns)     rising edges aligned
shift      40 ns                40 ns                  rising edges aligned
=========  ===================  =====================  ==========================

4 Resets
========

``rst_n`` and ``s_axi_aresetn`` are active low and may be asserted and
released independently. Each is asserted asynchronously and released inside
the block through two-stage synchronizers, ``rst_n`` in both clock domains
and ``s_axi_aresetn`` in the AXI domain alone. The chip must assert either
reset alone only right after a rising edge of ``s_axi_aclk``, and ``rst_n``
within 1.5 ns of that edge, as the specification's section 9.2 requires, so
that ``in_ready`` and ``out_valid`` fall before the next rising edge of
``clk``. The project's reset path check times that assertion through the
port flags' clear pins against the stream output budgets. The constraints
give ``rst_n`` an input delay of 5.5 ns against ``s_axi_aclk``, the later
time, for the AXI ready outputs and every recovery check. ``s_axi_aresetn``
is timed with the AXI input budget (section 7).

In scan shift, ``test_mode`` bypasses the reset synchronizers and both reset
pins reach the clear pins directly, so both resets must be held high while
the chains shift. The five port flags at the AXI ready, ``in_ready`` and
``out_valid`` pins have no bypass: in scan they shift like any other
flip-flop, and those outputs then show their registers ANDed with the
loaded flags.

After a core reset, software must write TILES and push the queue entries
before it sets CTRL.ENABLE. Input samples are refused until then.

5 Supply Taps
=============

The supply enters from the chip grid at five taps per rail on TopMetal2,
three on the bottom edge and two on the left edge. Each tap is a 6 um square
pin on a TopMetal2 strap of its net. The chip grid must connect to every tap.
The tap centres are given in the following table in um on the die.

======  ====================  ====================
Tap     VDD                   VSS
======  ====================  ====================
B1      283.46, 26.34         283.46, 56.34
B2      944.88, 26.34         944.88, 56.34
B3      1,606.30, 26.34       1,606.30, 56.34
L1      3.00, 746.34          3.00, 776.34
L2      3.00, 1,766.34        3.00, 1,796.34
======  ====================  ====================

The current that each tap carries at the IR load, and the worst drop on each
rail, are given in the specification (section 11.1) for the layout of
release 1.6.1, run 54, under a load of 144.51 mW at slow. Each rail carries
about 134 mA at the slow corner, the sign-off corner, and 145 mA at the
typical corner, and tap L2 carries the most, about 36 mA on VDD at slow.
The worst drop at slow is 10.34 mV, on VSS. The IR-drop limit of
2% on each rail (21.6 mV at the slow corner) is the block's own share of the
chip's drop budget. The drop in the chip grid up to the taps
adds to it and must be budgeted at the chip level.

The block's power in its three reference runs is given in the following
table for the chip's power budget, from ``make power`` on run 54, the
layout of release 1.6.1, with its sign-off parasitics, at 125 MHz (run
record Sign-off and Release Runs of Release 1.6.1). The
mission run is the sustained workload with CTRL.STRESS clear, idle is the
enabled block with its queue loaded and no input, and the IR load is the
workload with CTRL.STRESS set, which the sign-off's IR drop is judged
under. The IR load's figure here counts the macros' simulated accesses;
the sign-off's static drop takes each macro at 1.25 times its full-rate
access energy instead.

============  ==================  ==================  ==================
Run           Typical, 1.20 V     Slow, 1.08 V        Of which macros,
              25 C (mW)           125 C (mW)          typical (mW)
============  ==================  ==================  ==================
Mission       39.04               35.30               18.25
Idle          7.89                6.41                0.002
IR load       43.28               38.99               18.97
============  ==================  ==================  ==================

The idle figure holds the free-running registers and their clock tree,
with every clock gate shut. Clearing CTRL.ENABLE does not stop the clock,
so an idle block draws it until the chip stops ``clk``.

6 Work Left to the Chip
=======================

The block's GDS holds no metal fill, and its rows are filled with plain fill
cells only. The block's sign-off does not run the kit's density rules, so
metal fill and the density check must be done at the chip level.

The notch belongs to the range compressor's buffer. In the block's layout
database the notch carries routing obstructions on Metal1 to TopMetal2 and
a placement blockage, and the power grid stops at its edges. The abstract view
gives the L as its outline and leaves the notch free on every layer, apart
from a Metal3 band from each pin on the notch's inner edges to that edge.
Wires of the buffer must stay inside the notch and clear of those bands,
because the block routes on every metal up to the notch's edges.

7 Timing Conditions
===================

The block was timed with the conditions below, which the chip must meet or
better. Timing is signed off at slow, 1.08 V, 125 C, and hold also at fast,
1.32 V, -40 C, with the derates of the table. The environment is given in
the following table.

================================  ==================================================
Condition                         Value
================================  ==================================================
Setup uncertainty                 0.26 ns on every clock and between the clocks
Hold uncertainty                  0.05 ns, and 0.20 ns between the two clocks
Derates                           0.95 early and 1.05 late, cell and net delays
Clock ports, driving cell         ``sg13g2_buf_8``
Other inputs, driving cell        ``sg13g2_buf_4``
Load on every output              30 fF
================================  ==================================================

Every port budget is a maximum external delay measured from the rising edge
of its clock, and the minimum external delay is 0 ns on every port. The
budgets count from the mean arrival of that clock at the block's registers,
so the block's own insertion delay is not part of them. In scan shift every
port gets 25% of the 40 ns period, 10 ns. The budgets at speed are given in
the following table for each grade. Each applies to input and output alike.

===========================================  ==============  ==============  ==============
Ports                                        Clock           125 MHz grade   115 MHz grade
===========================================  ==============  ==============  ==============
``in_data``, ``in_valid``, ``in_ready``      ``clk``         3.5 ns          3.5 ns
``out_data``, ``out_tag``, ``out_valid``,    ``clk``         4.3 ns          4.3 ns
``out_ready``
AXI4-Lite signals, ``s_axi_aresetn``         ``s_axi_aclk``  9.5 ns          9.5 ns
``rst_n``, input                             ``s_axi_aclk``  5.5 ns          5.5 ns
``test_mode``, ``scan_en``, ``mbist_en``,    ``clk``         3.2 ns          3.478 ns
``mbist_done``, ``mbist_fail``,
``scan_in`` and ``scan_out`` 0 to 14
``scan_in[15]``, ``scan_out[15]``            ``s_axi_aclk``  6.4 ns          6.956 ns
===========================================  ==============  ==============  ==============

The budgets of the test pins and of the scan chains are 40% of the period of
their clock in the grade. The input delay of ``rst_n`` is the latest
assertion that the constraints time, while the chip must assert it within
1.5 ns of the ``s_axi_aclk`` edge (section 4). The AXI reset reaches the AXI
domain alone, so no path from ``s_axi_aresetn`` needs an exception. The mode
pins are held by case analysis in each mode (``test_mode``, ``scan_en`` and
``mbist_en`` at 0 in func, ``mbist_en`` at 1 in bist, ``test_mode`` and
``scan_en`` at 1 in shift, ``test_mode`` at 1 with ``scan_en`` and
``mbist_en`` at 0 in capture).

In shift and capture both clocks have the tester's period of 40 ns from one
edge, and every port has 25% of it, input and output. ``test_mode`` takes
both resets past their synchronizers to the clear pins, where their
recovery and removal are timed like those of any input. Capture times the functional
paths at the tester's period, the paths between ``clk`` and ``s_axi_aclk``
from one pulse to the next, and the chain of ``s_axi_aclk`` registers
against the core chains' registers.

8 Software Sequence
===================

The normal sequence for a stream of bursts is as follows.

1. Write TILES with the number of tiles per burst.
2. Push one QUEUE entry (centroid and azimuth start) for each of the next
   bursts, up to four ahead.
3. Set CTRL.ENABLE.
4. Push the entry of each later burst before that burst's first window pass,
   and poll STATUS.QUEUE_COUNT to keep the queue from overflowing.

A burst whose entry has not been pushed waits at its first window pass, and
the input stream then stalls once both tile buffers are full.

9 Test
======

9.1 Scan
--------

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``. A
chain shifts while ``test_mode`` and ``scan_en`` are high, with both clocks
at 40 ns and their rising edges aligned and both resets held high. Chain 15
is clocked by ``s_axi_aclk`` and the others by ``clk``. The chains of the
layout of release 1.6.1 (run 54) are given in the following table, from its
chain list, which the own scan shift check reads.

=====================  ==============  ============
Chains                 Clock           Scan flops
=====================  ==============  ============
3, 7, 11 and 14        ``clk``         445
the other eleven       ``clk``         444
15                     ``s_axi_aclk``  107
=====================  ==============  ============

Every clock gate of the block (72, specification section 12) takes
``scan_en`` as its test enable. The gates are open while ``scan_en`` is
high, so every chain shifts whatever the enables hold, and in a capture
cycle, with ``scan_en`` low, each gate follows its own enable, so that a
capture pattern observes the enable logic. The chip's test controller must
therefore drive ``scan_en`` low for every capture clock, as for the scan
multiplexers. With ``test_mode`` alone the gates are not forced open.

The chains hold 6,771 scan flops. A load or unload takes 445 shift cycles,
17.80 us at 40 ns. Scan observes none of the functional macro inputs, and
BIST uses the macros' second port, so the logic that drives the functional
macro inputs is tested by neither.

9.2 Memory BIST
---------------

BIST runs with the clocks as in functional mode, both resets released and
``test_mode`` and ``scan_en`` low. BIST entry discards every tile and look
that the block holds and cuts short a look that is leaving on the output
stream. To keep that work, software clears CTRL.ENABLE and, once that write
has its response, reads STATUS until BUSY is 0 before ``mbist_en`` is raised
(specification, section 8.4). A read offered together with the write can
miss a tile that a sample taken just after the write completes. In
revision 1, the part of release 1.4, BUSY covers only a tile in the engine
and can read 0 while the looks of the last range bin are still in the block.
The sequence at the ports is as follows.

1. Raise ``mbist_en``. It passes through a two-stage synchronizer and one
   more register, after which the block holds its functional logic in
   reset, drops ``in_ready`` and ``out_valid`` and refuses AXI transfers
   (interface description, section 6).
2. Wait for ``mbist_done``. It rises at the 5,131st rising edge of ``clk``,
   counting the first edge at which ``mbist_en`` is high as the first
   (41.05 us at 125 MHz, 44.61 us at 115 MHz), and stays high while
   ``mbist_en`` is high.
3. Read ``mbist_fail`` while ``mbist_done`` is high. It is set at the first
   miscompare and held until ``mbist_en`` falls, and the test runs to its
   end after a miscompare.
4. Lower ``mbist_en``. ``mbist_done`` and ``mbist_fail`` fall after the
   fourth rising edge of ``clk`` that follows. Leaving BIST acts as a core
   reset, so the registers return to their reset values and software must
   start again with the sequence of section 8.

The 5,131 cycles are the 5,120 accesses of the March C- test, the two
synchronizer stages and the register after them, three cycles before the
first access and five cycles of read, compare and result registers after
the last. The cycle counts were read on the final netlist of run 54 with
the kit's functional SRAM models by the own BIST netlist check (run record
Closure of Runs 50 to 54, section 3). In the same check a read data bit
held at 0 in one tile macro (word 300, bit 40 of the third) set
``mbist_fail`` after 2,146 cycles, ``mbist_done`` still rose after 5,131,
and both fell 4 cycles after ``mbist_en``.

10 Hand-off Views
=================

``make handoff`` writes the views into ``build/handoff`` from copies of the
final database and GDS, and then runs the comparison of the Liberty views
with flat timing, the check of the LEF and the check of the SPEF files. The
views are listed in the following table.

==============================  ===============================================
File                            Use
==============================  ===============================================
``matadi.gds``                  layout for the chip's GDS merge
``matadi.lef``                  abstract for placement and routing of the chip
``matadi.v``                    gate netlist, fill cells left out
``matadi_CORNER.spef``          parasitics of the block at slow, typ and fast
``matadi_MODE_CORNER.lib``      timing view for func, shift, bist and capture
                                at slow, typ and fast
``matadi_MODE.sdc``             the block's constraints of each mode, with the
                                port budgets resolved on this layout
==============================  ===============================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). The slow and fast SPEF files carry the capacitance 12% above and
below the nominal extraction, and each Liberty view was timed on its
corner's SPEF.

The chip must read the view of the mode that it times. The functional and
BIST views hold the same arcs, and the shift view differs in the recovery of
``rst_n`` and ``s_axi_aresetn``, which bypass the reset synchronizers in
scan shift. The views were written without driving cells at the ports. Their
clock-to-output arcs are nominal and take the chip's 5% derates, while their
setup and hold arcs already hold them, so the chip must not derate checks.
The bound from ``s_axi_aresetn`` into the core clock is not in the views,
and the chip's constraints must repeat it.

The LEF gives the L as an OVERLAP polygon on the box of 1,889.76 by
2,215.08 um. Metal1 to Metal5 are obstructed over the L, and TopMetal1 and
TopMetal2 only on the supply straps. The ten supply taps are the pins VDD and
VSS, and each pin on the notch's edge has its band open to the edge on
Metal3.

The views match flat timing within 5 ps at slow, typ and fast in every
mode, both with no driver at the ports and with the drivers of the
constraints, the clocks' included (run records Handoff Views and Their
Checks, Typical Views and the SPEF Check, and the closure record of the
final layout). Flat timing at typ reads the kit's typical cell and macro
Liberty files. A buffer at the ``clk`` port drives the wire to the clock
tree's root, so the port itself carries one pin.

Each corner's SPEF holds every signal net of the final DEF with all its
instance pins and ports, apart from 16 tie outputs with no load and no
wire, and each net's total capacitance lies within 25% or 2.5 fF, whichever
is larger, of the sign-off's extraction of the same layout at that corner;
the sum over all nets lies 1.72% above the sign-off's at each corner (run
record Typical Views and the SPEF Check). The check reads the sign-off
folder ``SIGNOFF_DIR``, which must hold a sign-off run of the same final
DEF. The resistances and the coupling capacitances of the SPEF are not
compared.

11 Spare Cells and Metal-Only Fixes
===================================

The layout of release 1.4 carries 46 clusters of spare gates, 16 of them
with a spare reset flip-flop (floorplan description, section 8), so that a
later fix of the logic can be made on the metal and via masks alone. The
final flow step writes the spare-cell list
``build/flow/reports/spare_cells.tsv``, one line a cell, with the columns
given in the following table.

================  ==========================================================
Column            Content
================  ==========================================================
``name``          Instance name, ``spare_NN_CELL_K`` for cluster NN
``master``        Cell, such as ``sg13g2_nand2_1`` or ``sg13g2_tielo``
``x_um y_um``     Lower left corner on the die, in um
``nearest_unit``  Unit of the nearest named register, such as ``u_queue``
``distance_um``   Distance to that register, in um
================  ==========================================================

Every spare input is tied low by a tie cell of its own cluster, the
flip-flop's reset pin high, and every spare output is open.

11.1 Revision 2
---------------

Revision 2 was made this way on the routed database of release 1.4, and its
masks differ from those of release 1.4 as the following table gives. The
two GDS files were compared layer by layer by ``make eco-masks``
(``scripts/gds_diff.py``): the library cells of both files are the same,
with the same names and places, and each layer is the XOR of the top's
shapes and vias. Every other layer of the kit, from the front-end layers to
TopMetal2, is the same in both.

=================  ========  =======  ==============  ==============
Mask               GDS       Changed  XOR polygons    XOR area, um2
=================  ========  =======  ==============  ==============
Metal1             8/0       yes      32              12.4
Via1               19/0      yes      41              1.6
Metal2             10/0      yes      92              81.7
Via2               29/0      yes      103             3.5
Metal3             30/0      yes      64              251.5
Via3               49/0      yes      33              1.2
Metal4             50/0      yes      16              62.9
Via4               66/0      no       0               0
Metal5             67/0      no       0               0
TopVia1            125/0     no       0               0
TopMetal1          126/0     no       0               0
TopVia2            133/0     no       0               0
TopMetal2          134/0     no       0               0
=================  ========  =======  ==============  ==============

The front-end layers (Activ, GatPoly, Cont, the wells and implants), the
pin, text and boundary layers and the fill are the same in both files, as
the same cells stand in the same places. A chip that takes revision 2 needs
new Metal1 to Metal4 and Via1 to Via3 masks; the other masks of release 1.4
serve both revisions.

11.2 Procedure of a metal-only fix
----------------------------------

The fix of revision 2 ran as follows, each step a make target of
``eco/eco.mk`` in release 1.5's commit, whose patch, configurations and
steps 1 and 4 stand there only. The head keeps the same procedure for a
later fix of its own layout: its reference design (``ECO_DESIGN_JSON``),
the registers that must change (``ECO_EXPECT``) and the base layout
(``ECO_BASE_DIR``) are make variables, and the fix brings its own
sign-off configurations.

1. ``make eco-src`` copied the sources and applied the patch of the fix to
   the copy; ``make eco-synth`` synthesizes the reference RTL with the
   release's script. That netlist is the sign-off's reference.
2. ``make eco-plan`` compares the next-state cones of the patched netlist
   with the release's routed netlist on random values of their registers
   and inputs (``scripts/eco_cones.py``), requires the differing registers
   to be the expected ones, and finds for each a single pin edit that gives
   the patched next state (``scripts/eco_plan.py``). No pin is moved off a
   net that has wiring on Metal5 or above, since that wiring would change.
3. ``make eco-layout`` joins the nearest free spares to the edits
   (``eco/eco_connect.tcl``), outside the AXI slave's clusters, and stops
   if a changed net lies on the reset path to the AXI ready pins or on the
   ready flags' clock. Every other net is written as special wiring, which
   the router keeps (``scripts/eco_hold.py hold``). A changed net with
   wiring on Metal5 or above keeps it and gets a branch to a point on it.
   The changed nets are routed on Metal1 to Metal4, the guides are read for
   Metal5 before detailed routing, the routed nets are spliced into the
   release's DEF (``scripts/eco_hold.py splice``), and the final database,
   netlist and parasitics are written from it (``eco/eco_final.tcl``).
4. ``make eco-cones`` requires every cone of the changed netlist to equal
   the patched netlist's, ``make eco-masks`` gives the masks that changed,
   and ``make signoff`` ran the full sign-off of both configurations of
   revision 2 (``signoff/matadi_125_eco.toml``, ``signoff/matadi_eco.toml``
   in release 1.5's commit), whose
   frozen table holds the ports, pins, outline, clock tree, placement and
   base layers, and the layers Metal5 to TopMetal2, against the release's
   DEF, with no cell added, removed, moved or resized.
5. The own checks run on the changed layout, among them the spare check
   with the list of the spares that the fix took (``make spares_used``),
   which must equal the spares now connected, tie cells left without loads
   counted (``make eco-spares`` in the head), and the reset path on the
   fix's own sign-off parasitics.

The held copy of step 3 writes every held wire under a non-default rule,
the clock nets' among them, also as a blockage of its own shape with the
rule's spacing, so that new wiring keeps that spacing from the clock
wires; ``make eco-layout`` checks it on its held copy, and ``make
eco-held-ndr`` shows it on a given layout with a trial reroute beside the
clock wires. Revision 2's held copy did not keep the spacing; its new
wires came nowhere near a clock wire.

Revision 2 took 8 of the 1,090 spares, which the run record of revision 2
names in section 2, and left the others for a later fix. A spare
flip-flop that joins a clock must have its clock pin wired to a leaf of the
existing tree, which changes the tree's sinks: the frozen table must then
list it under ``except`` with the reason.
