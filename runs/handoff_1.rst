.. ============================================================================
.. handoff_1.rst : handoff views of the final layout and their checks
.. ============================================================================

=====================================================
Run Record: Handoff Views and Their Checks
=====================================================

1 Views Built
=============

``make handoff HANDOFF_DIR=build/handoff_dev/views -o build/flow/8_final.gds``
was run on the final layout that the flow wrote at 21:52 UTC, from the
working tree between commits 282682d and d4c5f7c. That layout's own report
gives a setup slack of +0.546 ns at the slow corner and a hold slack of
+0.053 ns at the fast corner. The scripts were those of commits 975beda to
0510d14. The final database and the GDS are copied into the handoff folder
first, and every view is written from that copy. The run took 3 minutes with
4 threads a session. The following table lists the views.

==============================  =======================================  ==========
File                            Content                                  Sessions
==============================  =======================================  ==========
``matadi.gds``                  final GDS, copied                        none
``matadi.lef``                  abstract with the L outline and taps     1
``matadi.v``                    final netlist without fill cells         same
``matadi_CORNER.spef``          parasitics, slow, typ and fast           3
``matadi_MODE_CORNER.lib``      Liberty, func, shift and bist at each    9
                                corner
``matadi_MODE.sdc``             mode file with resolved port budgets     3
==============================  =======================================  ==========

2 Fixes
=======

The earlier handoff step wrote one Liberty view per corner from the
functional mode file, and read the flow's nominal SPEF at all three corners.
The comparison below found both wrong.

Parasitics. The extraction rules hold only the nominal model, and the flow
writes one SPEF. The slow view was timed with 12% too little capacitance and
the fast view with 12% too much, which put the views' clock-to-output up to
286 ps below flat timing at slow and up to 121 ps above it at fast. Each
corner's parasitics are now extracted from the copied database in the
handoff step, and the capacitance unit of the slow and fast files is scaled
to 1.12 and 0.88, the values that the sign-off's corner parasitics carry.

Modes. In scan shift ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``s_axi_aresetn`` reach clear pins directly. The functional
view gave their recovery arcs 6.0 ns and 1.9 ns below flat timing in that
mode. Each mode now has a view of its own at each corner. The functional and
BIST views came out equal, number for number.

Driving cells. The views are written from a run-time copy of the mode file
whose common part has no ``set_driving_cell`` line. With this version of the
layout tool the views written with and without those lines were equal, number
for number, so the copy changes no figure here. It is kept so that a driver
on the clock port cannot be counted into every arc.

LEF. The abstract as the router writes it is the die's box, blocked on every
layer from Metal1 to TopMetal2 over the notch too, with no outline, and its
Metal3 obstruction covers the 0.3 um between each notch pin and the notch
edge. The taps were already pins. The handoff step now replaces the
obstructions: Metal1 to Metal5 over the L, with each notch pin's band left
open to the edge on Metal3, TopMetal1 and TopMetal2 only on the supply
straps, and the L given as an OVERLAP polygon.

3 Liberty Against Flat Timing
=============================

Each mode and corner is timed twice in the layout tool with the same mode
file, once on the flat layout with the handoff's SPEF and once on a top that
holds the view as one cell. Every input delay is set to 0 against each clock
in turn, and every output delay too. For each input the setup and hold
requirement at the port is taken over all checks that the clock captures,
and for each output the clock-to-output of the paths that the clock
launches, both edges of the data apart. The exception that bounds
``s_axi_aresetn`` into the core clock is lifted in both sessions, since no
view can hold it. The tolerance is 5 ps.

The checked comparison is timed at the views' own conditions, the mode file
without drivers and with the 30 fF load at each output. All six runs passed.
The following table gives, for each port group and check, the number of arcs
in the functional and the shift view, the flat figure in the functional mode
and the largest difference over the three modes, in ns and ps.

==============  =============  ====  =====  ========  ========  ========  ========
Group           Check          Func  Shift  Slow      Slow      Fast      Fast
                               arcs  arcs   flat      diff      flat      diff
==============  =============  ====  =====  ========  ========  ========  ========
Input stream    setup          82    82     0.8396    0.0       0.1947    0.0
Input stream    hold           82    82     0.8108    0.0       0.3625    0.0
Input stream    clock to out   2     2      3.7186    2.8       1.3855    1.6
Input stream    clock to out,  2     2      3.2737    1.4       1.2098    0.2
                min
Look output     setup          2     2      1.6581    0.0       0.5823    0.0
Look output     hold           2     2      0.5322    0.0       0.2546    0.0
Look output     clock to out   146   146    3.8890    1.9       1.4629    1.5
Look output     clock to out,  146   146    1.9084    1.2       0.7809    0.5
                min
AXI4-Lite       setup          108   108    -0.4128   0.0       -0.1902   0.0
AXI4-Lite       hold           108   108    1.0622    0.0       0.4635    0.0
AXI4-Lite       clock to out   82    82     2.3156    1.0       0.9648    0.6
AXI4-Lite       clock to out,  82    82     1.9444    0.1       0.8056    0.0
                min
rst_n           setup          2     2      0.0852    0.0       0.0161    0.0
rst_n           hold           2     2      1.0852    0.0       0.4796    0.0
Test and BIST   setup          0     2      none      0.0       none      0.0
Test and BIST   hold           0     2      none      0.0       none      0.0
Test and BIST   clock to out   4     4      3.6848    1.9       1.3837    1.5
Test and BIST   clock to out,  4     4      2.0615    0.3       0.8275    0.2
                min
Scan            setup          32    32     0.9585    0.0       0.1928    0.0
Scan            hold           32    32     0.9910    0.0       0.4463    0.0
Scan            clock to out   32    32     4.3900    1.9       1.6269    1.5
Scan            clock to out,  32    32     1.9390    0.9       0.7901    0.4
                min
==============  =============  ====  =====  ========  ========  ========  ========

The test pins ``test_mode``, ``scan_en`` and ``mbist_en`` are held by case
analysis in the functional and BIST modes, so their arcs exist in the shift
view alone, where ``mbist_en`` has two. ``rst_n`` has setup and hold against
both clocks. The differences that remain are the views' load tables read at
30 fF. The views' delay arcs are nominal and take the top's 5% derates, and
their setup and hold arcs already hold them.

A copy of the functional slow view with the setup of ``in_valid`` 50 ps
larger was compared by ``make handoff-check-bad`` and failed, as it must:

.. code-block:: text

   FAULT func/slow in_valid clk setup fall: view 0.4799 ns, flat 0.4299 ns, difference +50.0 ps
   FAULT func/slow in_valid clk setup rise: view 0.5267 ns, flat 0.4767 ns, difference +50.0 ps
   liberty_compare: FAIL func/slow, 2 faults, tolerance 5.0 ps

The views of the earlier step, rebuilt on this layout with the nominal SPEF
and the functional mode file at each corner, failed the same comparison in
every mode and corner, with 777 to 927 arcs beyond the tolerance. Their
largest differences were 286 ps at slow and 121 ps at fast in clock to
output, and 6.0 ns on the setup of ``rst_n`` in scan shift.

4 With the Sign-off's Drivers
=============================

``make handoff-compare-drivers`` times the same pairs with the committed mode
files, so that ``sg13g2_buf_8`` drives the clock ports and ``sg13g2_buf_4``
every other input. It failed in all six runs. Every arc related to ``clk``
differs by 11 to 16 ps at slow and 7 to 10 ps at fast, with the view's clock
later than in flat timing, which is optimistic for setup at the inputs and
for the early clock to output. The arcs of ``s_axi_aclk`` stay within
1.3 ps. The following lines are from the functional run at slow.

.. code-block:: text

   func/slow    input stream   setup             82    0.7669    0.7782    -11.4  in_data[5] clk fall
   func/slow    input stream   hold              82    0.8951    0.8821    +13.0  in_data[31] clk rise
   func/slow    look output    clock_out_max    146    3.9995    3.9850    +14.8  out_data[7] clk fall
   func/slow    AXI4-Lite      clock_out_max     82    2.3397    2.3391     +1.3  s_axi_rdata[23] s_axi_aclk fall
   liberty_compare: FAIL func/slow, 596 faults, tolerance 5.0 ps

The cause is in the layout. The ``clk`` port is joined to the root buffer of
its tree, ``clkbuf_0_clk`` at (400, 357) um, by 73 fF of wire at slow, and a
view can give that net only as a lumped pin capacitance. The port's driver
then sees more load at the top than in flat timing. On the setup path of
``in_valid`` at slow its delay was 50.6 ps at the top and 43.2 ps flat, and
the rest comes from the tables read at the driver's slew. The ``s_axi_aclk``
port drives 10 fF to a buffer 69 um away.
Neither the handoff step nor the views' mode file can mend this. A root
buffer of ``clk`` next to its port would. Until then the chip must allow
16 ps on the block's ``clk`` arcs.

5 LEF Check
===========

``scripts/check_lef.py`` reads the LEF, the DEF written from the copied
database, the floorplan settings, the tap settings and the supply sources of
the specification's limits. Its result on the handoff LEF is below.

.. code-block:: text

   pass  size 1889.760 x 2215.080 um
   pass  outline: L, notch above x 1133.856 and y 1218.294
   pass  obstruction Metal1 over the L, none in the notch
   pass  obstruction Metal5 over the L, none in the notch
   pass  straps TopMetal1: 62 obstructions, one for each strap
   pass  straps TopMetal2: 73 obstructions, one for each strap
   pass  signal pins by edge: left 135, notch 42, bottom 74
   pass  taps VDD: 5 TopMetal2 squares at the tap points
   pass  taps VSS: 5 TopMetal2 squares at the tap points
   check_lef: PASS build/handoff_dev/views/matadi.lef, 0 faults

Metal2 to Metal4 passed alike. ``make handoff-check-bad`` gave it two bad
inputs. The abstract as the router wrote it failed with 54 faults, among them
the outline, an obstruction in the notch on each of the seven layers, the
straps on TopMetal1 and TopMetal2 and the 42 notch pins whose way to the edge
is blocked. A copy of the handoff LEF without the tap of VDD at 3.00,
746.34 um failed with three faults on that tap.

6 Open and Unchecked
====================

The following points are open or were not checked.

* The comparison with the sign-off's drivers failed on every ``clk`` arc by
  up to 16 ps on the layout of run 28, as section 4 gives. Section 7 gives
  the fix and the result on the signed-off layout.
* The typical views were built and not compared. The comparison reads the
  views at a zero transition at the ports and at 30 fF, so the rest of their
  tables is unchecked, apart from the drivers' run.
* The views carry no exception. The bound of one AXI period, without a hold
  check, from ``s_axi_aresetn`` into the core clock must be given in the
  chip's constraints, since the view times that arc as a plain check.
* The SPEF is not compared with the sign-off's own extraction, and the GDS,
  the netlist and the mode files are copied or written without a check of
  their own.
* The LEF's antenna figures are those of the router's abstract and were not
  checked.

7 Signed-Off Layout
===================

The layout of run 29 places a buffer inside the core edge at the ``clk``
port, which drives the 73 fF of wire to the tree's root, so the port carries
one pin. ``make handoff`` on that layout, at commit 3d990c1, built every view
and passed the comparison without drivers, the comparison with the
sign-off's drivers, which now belongs to ``make handoff``, and the LEF check.
The largest difference over the three modes at slow and fast is 2.0 ps
without drivers and 2.7 ps with them, both on ``out_data[17]`` clock to
output at slow.

.. code-block:: text

   liberty_compare: PASS func/slow, 0 faults, tolerance 5.0 ps
   ...
   func/slow    look output    clock_out_max    146    4.2062    4.2056     +2.7  out_data[17] clk rise
   check_lef: PASS build/handoff/matadi.lef, 0 faults
