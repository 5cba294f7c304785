.. ============================================================================
.. README.rst : table of the synthesis and placement runs
.. ============================================================================

=================
Matadi-SAS Runs
=================

1 Run Table
===========

Every run below went through synthesis, floorplan, scan swap, power grid,
global placement, scan stitching, repair and detailed placement, with 8
threads. Timing is read at the slow corner (slow_1p08V_125C) with 5% OCV
derates and the setup uncertainty of 0.26 ns, in the functional mode, with
ideal clocks and parasitics estimated from placement. Hold is read with ideal
clocks before any tree or hold repair, so it is a pre-tree figure only. Runs
7 to 18 were followed by a global route of the placed design as a judgement,
not kept, whose overflow is given as gcell edges over capacity in the macro
channels. Runs 19 to 22 were judged the same way. Runs 1 to 6 were placed in
the outline for two butterflies and runs 7 to 32 in the outline for one.
Runs 23 to 32 were taken on through the clock trees and the route. For these,
WNS and TNS are read after the route on extracted parasitics with propagated
clocks, hold is read at the fast corner after hold repair, the overflow is
that of the routing stage's global route over the whole core, and DRC is the
count of the router's markers. The table gives each run's figures.

===  ===========  ================  ========  ========  ========  ==========  =====  ==============
Run  RTL          Stage reached     WNS (ns)  TNS (ns)  Hold      Overflow    DRC    Area (um2)
===  ===========  ================  ========  ========  ========  ==========  =====  ==============
1    tree         detailed place    -1.657    -2.625    -0.596    not routed  n/a    not recorded
2    tree         detailed place    +0.601    0.000     -0.602    not routed  n/a    not recorded
3    a2a9256      detailed place    -0.405    -0.405    -0.489    not routed  n/a    not recorded
4    83da805      detailed place    -3.608    -17.754   -0.403    not routed  n/a    not recorded
5    83da805      detailed place    +0.694    0.000     -0.454    not routed  n/a    not recorded
6    83da805      detailed place    +0.646    0.000     -0.435    not routed  n/a    1,943,376
7    6496e11      global route      +0.574    0.000     -0.455    2,058       n/a    not recorded
8    6496e11      global route      +0.733    0.000     -0.607    1,783       n/a    not recorded
9    6496e11      global route      +0.606    0.000     -0.563    1,900       n/a    not recorded
10   6496e11      global route      -1.795    -6.760    -0.438    2,123       n/a    not recorded
11   6496e11      global route      +0.572    0.000     -0.549    1,849       n/a    not recorded
12   6496e11      global route      +0.548    0.000     -0.575    1,720       n/a    not recorded
13   6496e11      global route      +0.572    0.000     -0.635    1,739       n/a    not recorded
14   6496e11      global route      +0.601    0.000     -0.607    1,612       n/a    not recorded
15   6496e11      detailed place    -0.426    -2.529    -0.642    not routed  n/a    not recorded
16   6496e11      global route      +0.605    0.000     -0.642    978         n/a    not recorded
17   55b70d3      global route      +0.578    0.000     -0.682    1,180       n/a    not recorded
18   55b70d3      global route      +0.578    0.000     -0.682    785         n/a    not recorded
19   55b70d3      global route      +0.691    0.000     -0.538    129         n/a    not recorded
20   55b70d3      global route      +0.592    0.000     -0.542    114         n/a    not recorded
21   55b70d3      global route      +0.684    0.000     -0.491    0           n/a    not recorded
22   55b70d3      global route      +0.664    0.000     -0.436    1           n/a    not recorded
23   55b70d3      detailed route    not read  not read  not read  not read    641    not recorded
24   55b70d3      GDS               +0.036    0.000     +0.059    182         0      not recorded
25   55b70d3      GDS               +0.059    0.000     +0.087    428         0      1,913,773
26   55b70d3      GDS               +0.111    0.000     +0.089    24          0      1,914,409
27   55b70d3      GDS               +0.535    0.000     +0.061    not read    0      not recorded
28   55b70d3      GDS               +0.546    0.000     +0.053    27          0      1,913,731
29   55b70d3      GDS               +0.532    0.000     +0.094    38          0      1,917,525
30   55b70d3      GDS               +0.539    0.000     +0.067    36          0      1,913,673
31   5e4947d      GDS               +0.470    0.000     +0.069    22          0      1,928,215
32   5e4947d      GDS               +0.477    0.000     +0.058    45          0      1,930,062
33   5e4947d      clock tree        -0.014    -0.032    +0.098    not routed  n/a    not recorded
34   tree         clock tree        -0.234    -1.579    +0.100    not routed  n/a    not recorded
35   tree         clock tree        +0.058    0.000     +0.066    not routed  n/a    not recorded
36   f132e7b      clock tree        +0.044    0.000     +0.062    not routed  n/a    not recorded
37   f132e7b      final             +0.085    0.000     +0.038    77          0      1,926,051
38   f132e7b      clock tree        -0.144    -0.338    +0.044    not routed  n/a    not recorded
39   f132e7b      clock tree        +0.106    0.000     +0.092    not routed  n/a    not recorded
40   f132e7b      GDS               +0.091    0.000     +0.086    75          0      1,926,120
41   f132e7b      GDS               +0.075    0.000     +0.041    71          0      1,925,303
42   f132e7b      GDS               +0.080    0.000     +0.041    89          0      1,926,938
43   9ee355d      GDS               +0.072    0.000     +0.030    75          0      1,912,477
44   9ee355d      GDS               +0.125    0.000     +0.020    82          0      1,909,498
45   9ee355d      GDS               +0.125    0.000     +0.068    59          0      1,909,817
46   9ee355d      GDS               +0.127    0.000     +0.087    59          0      1,911,437
47   9ee355d      GDS               +0.132    0.000     +0.072    82          0      1,909,598
48   9ee355d      GDS               +0.134    0.000     +0.067    82          0      1,909,578
49   c43d970      GDS               +0.144    0.000     +0.063    94          0      1,911,651
50   87d7a6e      GDS               +0.176    0.000     +0.044    not read    0      not recorded
51   87d7a6e      GDS               -0.011    -0.011    not read  not read    0      not recorded
52   87d7a6e      GDS               not read  not read  not read  not read    0      not recorded
53   87d7a6e      GDS               -0.120    -0.237    +0.044    not read    0      not recorded
54   87d7a6e      GDS               +0.073    0.000     +0.046    60          0      1,915,449
===  ===========  ================  ========  ========  ========  ==========  =====  ==============

Runs 33 to 42 were built at the 125 MHz grade's 8.0 ns. Those that stopped
at the clock tree give the tree stage's figures, with propagated clocks and
estimated wires, setup at slow and hold at fast; the others give the final
stage's figures on extracted parasitics, as runs 23 to 32. Run 37 stopped at
the final stage's spare check. Runs 34 and 35 synthesized RTL of the working
tree between 8d32318 and f132e7b. Record ``closure_4.rst`` gives what each
changed. Run 43 is the clock-gated RTL of release 1.6 with revision 2's
function, built with the flow of commit 5bcb7a4, which places each clock
gate at its registers. Run 44 is run 43 with the clock tree's slew aim
relaxed and its leaves' span bounded (commit 51cf748), and runs 45 to 48
mend the ready flags' clock lead and the reset path (commits 51bb51e,
30898af and e86ad9f). Run 48 missed the sign-off's power goal (record
``power_3.rst``). Run 49 is the RTL of commit c43d970, whose bank write data
load only with a write, with run 48's flow; it is the layout of release
1.6 (record ``closure_6.rst``). Runs 50 to 54 synthesized the RTL of commit
87d7a6e, with the port flags of ``in_ready`` and ``out_valid``, and mend
the flow for their reset branches and the ready flags' clock lead (record
``closure_7.rst``). Run 54 is the layout of release 1.6.1.

The RTL column names the last commit of the RTL that the run synthesized.
Runs 1 and 2 read the RTL files of the working tree, some not yet committed,
from a list of their own before the design description existed. The area of
run 6 is cells and macros after repair, and its utilization over the L is
53.1%. The placer's routing estimate of run 6 put the top 5% of its bins at
1.021 of capacity across and 0.978 upright. The RTL of commit f4e6345 gives
the same netlist as that of 6496e11, byte for byte, so run 16 also stands
for it. Run 18 added a step before the repair that was not kept, and its
netlist differs from that of run 17 by three tie cells. Run 23 routed the
placement of run 21, and its markers all lie at ports. The area of runs 25
to 29 is cells without fill and macros after the repair on extracted wires.
Run 27 times ``rst_n`` from the 5.5 ns assertion time of the specification,
run 28 gives the core clock's reset synchronizer a branch of its own ahead
of hold repair, and run 29 adds a buffer at the ``clk`` port. Run 29 is the
layout of release 1.0, and a rebuild of it from the committed files gave the
same netlist and final DEF byte for byte. Run 30 repairs hold from the clock
tree on in the scan capture mode as well as in the functional mode, so that
the AXI reset's removal past its bypassed synchronizer is mended. It is the
layout of release 1.1; built twice, in two folders, it gave the same netlist
and final DEF byte for byte (MD5 of the DEF b2e68202c5de887472289ef5b519394c).

2 Run Records
=============

The following records give the runs that decided something.

=====================  ===========================================================================
Record                 Decision
=====================  ===========================================================================
``synth_1.rst``        cell count and area at BUTTERFLIES = 1 and 2
``place_1.rst``        corner-turn macros paired by the read select (runs 1, 2)
``place_4.rst``        no region for the exponent store (run 4)
``place_6.rst``        placed timing by unit and the early sign-off (runs 3, 5, 6)
``place_7.rst``        outline at one butterfly, bank sets in one column (runs 7 to 14)
``place_15.rst``       exponent store region and repair cells (runs 15, 16)
``place_17.rst``       memory test compare in the macro wrappers (runs 17, 18)
``place_19.rst``       channel regions and one tie cell a load (runs 19 to 22)
``route_23.rst``       clock trees, route, GDS and full sign-off (runs 23 to 26)
``equivalence_1.rst``  placed netlist equal to the RTL in the functional mode
``own_checks_1.rst``   own checks of the placed design and their bad inputs
``own_checks_2.rst``   own checks of the final layout of run 26
``ir_1.rst``           static drop and tap currents of run 26 at the IR load
``signoff_2.rst``      full sign-off of the committed state, SIGNOFF OPEN
``dft_1.rst``          scan chains, BIST cycles and a BIST fault run on the final netlist
``ir_2.rst``           tap currents, worst drops and drop maps, typical and slow corners
``handoff_1.rst``      hand-off views per mode and corner, Liberty against flat timing, LEF
``mutants_1.rst``      mutant survivors answered, draw over all modules at 26 of 30
``antenna_1.rst``      stricter antenna deck on the final GDS (runs 27, 29)
``closure_1.rst``      reset path, clock port and worst paths of the final layout (runs 27 to 29)
``signoff_3.rst``      full sign-off of the final layout with the figures recorded
``release_1.rst``      sign-off and release runs from a clean checkout of release 1.0
``handoff_2.rst``      typical views against flat timing, and the SPEF check (runs 29, 30)
``mutants_2.rst``      macro faults in BIST runs, draw over all modules at 28 of 30
``closure_2.rst``      scan capture mode, its repair and worst paths (run 30)
``signoff_4.rst``      full sign-off of the layout of release 1.1 with the figures recorded
``release_2.rst``      sign-off and release runs from a clean checkout of release 1.1
``eco_1.rst``          release 1.2, the ECO of the queue's fullness on run 30
``release_3.rst``      sign-off and release runs from a clean checkout of release 1.2
``place_32.rst``       spare-cell clusters in the placement (runs 31, 32)
``closure_3.rst``      release 1.3 layout: spares against run 30, reset branch, capture paths
``mutants_3.rst``      kit SRAM models with planted faults, mutant tally before and after
``signoff_5.rst``      full sign-off of the layout of release 1.3 with the figures recorded
``ir_3.rst``           tap currents and drop maps at slow, the typical run beside them
``handoff_3.rst``      hand-off views and their checks on run 32
``release_4.rst``      sign-off and release runs from a clean checkout of release 1.3
``mutants_4.rst``      output ports of the three mutant survivors on release 1.3's RTL
``closure_4.rst``      125 MHz grade: failing groups at 8.0 ns, tree, changes, reset path (runs 33 to 42)
``signoff_6.rst``      full sign-off of run 42 with both configurations, figures recorded
``release_5.rst``      sign-off and release runs from clean checkouts of release 1.4
``eco_2.rst``          revision 2: the change on run 42, its spares, routing, masks and sign-off
``release_6.rst``      sign-off and release runs from clean checkouts of release 1.5
``power_1.rst``        power baseline: release 1.5's layout in the mission, idle and IR load runs
``closure_5.rst``      the clock-gated part, runs 43 to 48: gates, tree, reset path
``power_2.rst``        power of run 48 against release 1.5
``closure_6.rst``      run 49, the layout of release 1.6: timing, gates, tree, reset path
``power_3.rst``        power of run 49 against release 1.5, and the sign-off power goal
``release_7.rst``      sign-off and release runs from clean checkouts of release 1.6
``closure_7.rst``      runs 50 to 54, the port flags' reset branches and the ready flags' lead
``release_8.rst``      sign-off and release runs from clean checkouts of release 1.6.1
``releases.rst``       the releases, their commits and the records that passed them
=====================  ===========================================================================

The early sign-off was run on the placed DEF of run 16 and gave SIGNOFF
PARTIAL, with lock (2 items), sdc (30), constrained (26) and exceptions (3)
passed in every mode and corner, and placement not applicable.

The file ``signoff.csv`` holds the main figures of run 49 under the names
``matadi_125`` and ``matadi``, written by the two full sign-off runs of
record ``release_7.rst`` with ``--record``, for the record check of later
runs. Run 42's rows stand in release 1.4's commit and those of revision
2's layout, ``matadi_125_eco`` and ``matadi_eco``, in release 1.5's. The rows of
release 1.2's ECO, which had the name ``matadi_eco``, stand in that
release's commit. Run 32's figures
are in record ``signoff_5.rst``. Those of runs 29 and 30 are in records
``signoff_3.rst`` and ``signoff_4.rst``. Runs 31 and 32 carry the spare
cells; run 31 failed the own reset path check (record ``closure_3.rst``).
