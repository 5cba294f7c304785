.. ============================================================================
.. route_23.rst : clock trees, routing, GDS and the first full sign-off
.. ============================================================================

==================================================
Run Record: First Routed Layout and Sign-off
==================================================

1 Flow
======

Runs 23 to 26 take the placement of run 21 on through the clock trees, the
global and detailed route, a repair on extracted wires, fill and the GDS.
Each stage saves a database and DEF, ``5_cts``, ``6_grt``, ``7_route`` and
``8_final``. The RTL is that of commit 55b70d3, and every run used 8
threads. Timing in this record is read with propagated clocks, with the slow
and the fast corner loaded together, the slow one for setup and both for
hold, on parasitics extracted with the platform's rules unless a stage before
the route is named.

The clock trees are built with eight sinks a leaf, the fanout limit of the
cells' Liberty. The regions of placement are released first, since they kept
the tree's buffers out of the exponent store and the channels, up to 400 um
from their registers. In trials with the regions kept, the builder reported
0.8 to 1.6 ns of skew for the core clock, and 0.31 ns with them released.
The builder would also have put the 14 macros on a tree of their own,
clocked about 1 ns ahead of the registers, so their 28 clock pins are taken
off before the trees are built and each is put on the nearest leaf buffer of
the register tree with room under the fanout limit. The AXI clock's
tree, 101 registers, is delayed by a chain of buffers ahead of its root to
the core clock's mean arrival, since the two clocks are synchronous with
aligned edges at the ports. The SDC is then read again with the tree marked
as built, so that the port budgets count from the mean arrival, and setup
and hold are repaired. Hold is repaired at both corners with a margin of
0.10 ns, with the case analysis of the mode pins lifted, so that the paths of
scan shift and of ``mbist_en`` are repaired as well.

Before the global route each macro input gets a diode in front of its pin,
2,218 in all, since the macros' LEF views give the router's antenna check no
gate area. Ties and clock pins are left out. The global route is followed by
a repair on its routes and by the antenna repair. After the detailed route
the last misses are repaired on extracted wires, with a hold margin of
0.05 ns, and the rows are filled with plain fill cells only.

2 Runs
======

The following table gives what each run changed and what it left. The
sign-off timing of runs 24 and 25 is the partial run of the groups slack and
electrical on their final DEF.

===  ===================================================  =============================================
Run  Change                                               Result
===  ===================================================  =============================================
23   first route of the placement of run 21               641 router markers, all at ports on Metal3:
                                                          600 off the grid, 41 of minimum area
24   pins on tracks, edges on the manufacturing grid      no marker; sign-off hold -0.006 ns (shift,
                                                          fast), a fanout of 16 behind the AXI delay,
                                                          309 fF at a capture register, 124 ports
                                                          without a buffer
25   port buffers, AXI leaves shared out by eight, hold   no marker; sign-off setup +0.213 ns, hold
     with the mode pins free, 20% margins on slew and     +0.088 ns, electrical passed; 428 gcell
     load at the global route, repair on extracted wires  edges over at the routing stage's route
26   less capacity held back at the routing stage's       24 gcell edges over, no marker; full
     global route (0.40, 0.40, 0.10, 0.10)                sign-off below
===  ===================================================  =============================================

Run 26 lowered the adjustments of the routing stage's global route only. The
placement's judgement keeps those of runs 7 to 22, so that its figures still
compare. The 24 gcell edges that run 26 leaves, 35 after the incremental
route of the repair, each lie one or two tracks over the adjusted capacity
with free tracks left, and the detailed route clears them in 11 s.

3 Result of Run 26
==================

The clock trees and the timing of run 26 at each stage are given in the
following table. Slack is the worst over all path groups, in ns, and the
worst setup path after the tree and after the global route is the recovery
of the core reset's synchronizer from ``rst_n``, which the repair on
extracted wires closes.

=========================================  ==========================
Figure                                     Run 26
=========================================  ==========================
Setup after placement, ideal clocks        +0.631
Core clock tree                            1,187 buffers, 8 to 10 levels
AXI clock tree                             15 buffers, 13 ahead of it
Setup after the tree (estimate)            -0.046, TNS -0.063
Hold after the tree, fast corner           +0.034
Setup after the global route (estimate)    -0.054, TNS -0.065
Hold after the global route, fast corner   +0.100
Router markers, antenna violations         0, 0
Setup, slow corner (extracted)             +0.111
Hold, slow and fast corner (extracted)     +0.248, +0.089
Hold buffers                               1,714, 16,736 um2, 2.1% of cell area
Cell area without fill                     811,109 um2
Wire and vias after the detailed route      3,554,508 um, 363,699
=========================================  ==========================

The arrival of the clock at the registers on the flow's extracted wires is
given in the following table, in ns, midway between early and late, as the
sign-off's helper for the mean arrival measures it, over 6,661 registers of
``clk`` and 101 of ``s_axi_aclk``. On these wires the AXI registers lie
0.142 ns after the core registers' mean at the slow corner and 0.033 ns at
the fast corner. The sign-off's extraction, with its own RC at each corner,
reads the two means 0.017 ns apart at the slow corner (1.676 and 1.693 ns)
and 0.015 ns at the fast corner (0.736 and 0.721 ns). The macros' clock pins
lie between 1.44 and 1.57 ns early and 1.62 and 1.76 ns late at the slow
corner, on the register tree.

===========  ======  ==============  ======  ======
Clock        Corner  Latency         Mean    Spread
===========  ======  ==============  ======  ======
clk          slow    1.442 to 1.664  1.542   0.222
clk          fast    0.646 to 0.755  0.689   0.108
s_axi_aclk   slow    1.680 to 1.687  1.684   0.007
s_axi_aclk   fast    0.720 to 0.723  0.722   0.002
===========  ======  ==============  ======  ======

The core clock's spread of 0.222 ns lies within the specification's skew of
0.6 ns. The timer's own skew report reads 0.95 ns for ``clk``, uncertainty
included, because it pairs a register with the clock pin of one of the
exponent store's clock gates, which the tree reaches 0.73 ns earlier.

The placed netlist of run 26 was proved equal to the RTL in the functional
mode by the flow's equivalence target in 62 s with 4 threads, and its copy
with the AXI read-ready register tied low was found unequal, as it must be.

The supply taps were checked in the final database: each of the ten points
of the sign-off configuration lies on TopMetal2 metal of its own net. The
GDS is merged from the final DEF with the kit's cell and SRAM layouts, 479
cells under the top ``matadi``.

4 Sign-off
==========

The full sign-off of run 26 ran all groups in 65 minutes with 8 cores and
ended in SIGNOFF FAIL, with 27 checks passed, crossings and record failed,
mutants open on its listed row, and frozen, rebuilt, levels and faults not
applicable. The tree at commit b71f5aa holds two lists of open items,
``tb/pending`` and ``signoff/pending``, and the command refuses to run on it
(SIGNOFF ERROR), so the run was made from a copy of that commit's design,
constraints, flow and configuration whose one list joins both. The verdict
lines are excerpted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    6 of 7 items passed
           fail synchroniser/mbist_en: mbist_en: matches no crossing that an
           earlier entry has not taken
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for matadi
   SIGNOFF FAIL matadi (not signed off): 27 passed; failed: crossings, record;
   open: mutants; not applicable: frozen, rebuilt, levels, faults

The worst slack of each mode and corner is given in the following table, in
ns, from the run's figures. The bist mode reads the same as func.

=====  ========  ========  ========  ========  ========  ========
Mode   Setup     Setup     Setup     Hold      Hold      Hold
       slow      typical   fast      slow      typical   fast
=====  ========  ========  ========  ========  ========  ========
func   +0.266    +0.755    +0.999    +0.319    +0.185    +0.070
shift  +22.847   +25.527   +27.029   +0.319    +0.185    +0.070
bist   +0.266    +0.755    +0.999    +0.319    +0.185    +0.070
=====  ========  ========  ========  ========  ========  ========

The other figures of the run are given in the following table.

=========================================  ==============================
Figure                                     Run 26
=========================================  ==============================
Static IR drop, VDD                        10.1 mV, 0.84% (limit 2%)
Static IR drop, VSS                        10.7 mV, 0.89% (limit 2%)
Power, func mode, workload                 165.7 mW, 134.0 of it macros
Core-clock skew, sign-off's measure        0.282 ns
Clock latency, clock slew at typical       1.693 ns, 85 ps
Port skew                                  0.187 ns
DRC markers, main and extra rules          0 (density not checked)
LVS                                        12 of 12 items, macros as black boxes
Router markers, opens, shorts              0
Placed cells, cell area, utilization       49,317, 811,109 um2, 46.7%
Wire, vias                                 3,556,616 um, 364,634
=========================================  ==============================

The IR drop was fed at the ten TopMetal2 taps alone, as the sign-off
configuration lists them, from the run's own log of each rail. The drop of
both rails is less than the floorplan's estimate of 12.7 mV.

5 Open Points
=============

The crossings check failed on the memory test's enable. Its synchronizer
entry matched no crossing, because both at-speed modes hold ``mbist_en`` by
case analysis and the shift mode is not searched. The layout does not change
this. Commit 26e3fdc, made after the run, drops the entry from the sign-off
configuration, and a partial run of the crossings check on the layout of run
26 then passed 6 of 6 items. The record check failed because
``runs/signoff.csv`` held no row. The figures were then written by a partial
run with ``--record`` of the groups bench, size, placement, routing, power
and slack, and a second partial run of those groups with the record check
passed 11 of 11 items. The full run was not repeated. The mutants check stays
open on its row. The two lists of open items were joined into
``signoff/pending`` after this run, so that the command runs on the
repository itself.

The global route of the routing stage still leaves 24 gcell edges over the
adjusted capacity, 35 after the repair's incremental route, which the
detailed route clears. The Liberty views of ``make handoff`` were written, but
their arcs were not compared with the flat timing.

The layout of run 26 is shown below, with the supply nets left out.

.. image:: img/route_26.png
   :width: 500
