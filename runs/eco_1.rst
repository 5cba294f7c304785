.. ============================================================================
.. eco_1.rst : release 1.2, the ECO of the queue's fullness on run 30
.. ============================================================================

=====================================================
Run Record: ECO of Release 1.2
=====================================================

1 Result
========

Release 1.2 judges the queue's fullness after the release of the same edge,
so that a QUEUE write that meets a release on a full queue is taken. The
change was made as an ECO on the routed database of release 1.1 (run 30):
one AND gate added, two pins moved onto it, three nets routed again, no
cell of release 1.1 moved or removed. The ECO configuration's full sign-off
gave SIGNOFF PASS with its frozen check and its goals met (section 5), and
every own check passed on the ECO's layout.

The following table gives the figures before and after.

=========================================  ==============  ==============
Figure                                     Release 1.1     Release 1.2
=========================================  ==============  ==============
Cells added, removed, resized, moved       --              1, 0, 0, 0
Nets routed again                          --              3
Setup slack, func and bist, slow           +0.575 ns       +0.575 ns
Hold slack, every mode, fast               +0.065 ns       +0.065 ns
Setup slack, shift and capture, slow       +22.511 ns      +22.511 ns
Static drop, VDD, typical                  10.18 mV        10.18 mV
Static drop, VSS, typical                  10.70 mV        10.70 mV
Power at the IR load                       166.3 mW        166.3 mW
Router markers, DRC, LVS                   0, 0, clean     0, 0, clean
=========================================  ==============  ==============

2 The Change in Gates
=====================

The patch ``eco/queue_push.patch`` changes one line of the RTL, the queue's
full output, from ``count[2]`` to ``count[2] & ~free`` (the design review,
section 4, DR-16). In the netlist of release 1.1 the register
``u_queue.count[2]`` is that output. It has six loads: the gate that decides
the push (``_19436_``, pin A_N, whose output reaches the tail, the count and
the writes of the 128 entry registers), the gate that decides the refusal
(``_36590_``, pin A, reaching ``u_registers.overflow`` and
``u_registers.write_error``), the count's next state, the ``filled`` test,
the STATUS read and the scan chain. The complement of ``free`` stands as
net ``_01912_``, the gate output that steps the head: ``_01912_`` is
``!((head_burst != queue_burst) & filled & queue_take | drained)``, read
from the gates in front of it.

``eco/eco.tcl`` checks each of these against the database before it changes
anything (the driver of ``u_queue.count[2]``, that ``_01912_`` reaches the
head registers and no tail register, that each of the two pins lies on
``u_queue.count[2]`` and reaches the tail or the overflow bit). It then adds
``eco_queue_full``, an ``sg13g2_and2_1`` of ``u_queue.count[2]`` and
``_01912_``, with its output on the new net ``eco_full``, and moves the two
pins onto that net. The other four loads keep ``count[2]``.

The sign-off's equivalence check proved the ECO's netlist equal, register by
register, to the patched RTL synthesized as release 1.1 was
(``build/eco/1_synth.v``), and the rtl check matched it to the patched RTL.

3 Place and Route
=================

The gate stands at (268.80, 211.68) um, 3.1 um from the mean of the pins
that it joins, where fill cell ``FILLER_53_539`` stood, the nearest run of
fill cells as wide as the gate. Every other cell was held locked through
legalisation, which moved nothing (displacement 0), and the fill placement
then filled the three sites left over with two fill cells. The wires of
``u_queue.count[2]``, ``_01912_`` and ``eco_full`` were removed, the global
route was updated for them alone, and the detailed route routed them with 0
markers and no antenna net. The sign-off's frozen check counted 1 cell
added, 0 removed, 0 resized, 0 moved and 3 nets rerouted, with ports, pin
shapes, pin order, outline, clock tree and placement unchanged. Fill cells
are not counted by that check.

The following picture shows the 40 um around the gate, with the cells'
names and without the signal wires; the gate is the cell labelled
``...e_full`` at the centre.

.. image:: img/eco_region.png
   :width: 500
   :alt: The 40 um around the ECO's gate

4 Timing of the Changed Paths
=============================

``make eco-paths`` gives the worst functional path through each of the two
moved pins and through the new gate, on release 1.1's layout and on the
ECO's, each with the parasitics that its own full sign-off extracted:

=====================================  ======================  ======================
Path                                   Release 1.1             Release 1.2
=====================================  ======================  ======================
Through the push pin, setup, slow      +4.443 ns, from         +2.728 ns, from
                                       ``count[2]``            ``head_burst[7]``
Through the refusal pin, setup, slow   +6.868 ns, from         +5.015 ns, from
                                       ``count[2]``            ``tile_burst_held[0]``
Through the push pin, hold, fast       +0.403 ns               +0.445 ns
Through the refusal pin, hold, fast    +0.372 ns               +0.406 ns
=====================================  ======================  ======================

The push path now starts at the head's burst number and runs through the
equality with the taking burst, ``free`` and the new gate into the entry
registers' enables: 1.715 ns more than before, and 2.15 ns more slack than
the design's worst path. The worst slack of each mode is in section 1.

5 Sign-Off
==========

The ECO configuration, ``signoff/matadi_eco.toml``, includes the same locked
limits as release 1.1, names the patched copy's design description, the
patched RTL synthesized as the reference and the ECO's DEF and GDS, and
freezes ports, pins, pin order, outline, clock tree and placement from the
final DEF of release 1.1, with its own goals of at most 50 cells added, 50
removed and none moved.

Its first full run with ``--record`` (commit 2ac50ad's patch and script, the
configuration of that time) passed 28 checks and failed two: power and ir
could not find the workload, since the patched copy's bench runs carry the
vector folder in their plusargs and the workload was still named
``test=workload``. The configuration now names it by its plusargs. Power and
ir then passed on their own with ``--record`` (166.3 mW, VDD 0.849%, VSS
0.892%), and a second full run with ``--record`` on commit ebc83c9 gave
SIGNOFF PASS, 30 checks, in 81 minutes on 6 jobs beside the two
clean-checkout runs. Its lines are excerpted below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  frozen       6 of 6 items passed, 506 s
   PASS  slack        84 of 84 items passed, 1105 s
   PASS  bench        16 of 16 items passed, 1206 s
   PASS  power        4 of 4 items passed, 1733 s
   PASS  coverage     3 of 3 items passed, 1901 s
   PASS  lvs          12 of 12 items passed, 1931 s
   PASS  ir           2 of 2 items passed, 2642 s
   PASS  gatesim      24 of 24 items passed, 2747 s
   PASS  rtl          7 of 7 items passed, 3004 s
   PASS  mutants      2 of 2 items passed, 4049 s
   PASS  drc          3 of 3 items passed, 4836 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matadi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check and the goals of the run:

.. code-block:: text

   frozen | ports | 0 changes
   frozen | pins | 0 changes
   frozen | pin_order | 0 changes
   frozen | outline | 0 changes
   frozen | clock_tree | 0 changes
   frozen | placement | 0 changes
   goals | cells_added | 1 (at most 50)
   goals | cells_removed | 0 (at most 50)
   goals | cells_moved | 0 (at most 0)

The equivalence check proved 117 of 117 outputs, 6,748 of 6,748 registers'
next states, clocks and resets, and 3,668 of 3,668 macro inputs equal to the
resynthesized patched RTL, in scan's functional setting (``scan_en`` at 0).
The twelve bench runs of the patched bench passed on the patched RTL, and
the gate-level check passed each of them on the reference netlist and on the
ECO's netlist from three random starts and from all ones. The mutant check
of the configuration caught 28 of 30 over all modules and 19 of 20 in
control logic, the same tally as release 1.1, against bars of 26 and 14.

6 Own Checks
============

``make eco-own-checks`` ran the own checks on the ECO's database and DEF,
with the patched design description for the RTL run of the reset values,
in 65 s. All passed:

.. code-block:: text

   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset
   reset_x: PASS no control output unknown after reset
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run
   utilization: PASS 0.5320 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.165 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.188 ns, limit 0.600 ns
   hold_buffers: PASS 1.41% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready, slack 0.215 ns

The utilization check judges the starting figure of release 1.1's scan
placement, which the ECO does not change.

7 Run Times
===========

``make eco`` took 2 minutes 9 s on the database of release 1.1: the patched
copy, the synthesis of the patched RTL (about 25 s), the ECO script (about
75 s, of which the detailed route a few seconds), the GDS merge and the
picture. The full sign-off of the ECO took 81 minutes with 6 jobs beside
two other full runs, most of it in DRC, against 63 minutes with 10 jobs for
release 1.1's recorded run. ``make eco-own-checks`` took 65 s.

8 Not Checked
=============

* The ECO gate's inputs were found by name in release 1.1's netlist and
  checked by structure and by the equivalence proof, not derived by a tool;
  a netlist of another synthesis run would need them found again.
* The path of the change was timed in the functional mode file with the
  sign-off's parasitics in a session of the project's own; the sign-off's
  slack check covers it among all paths but reports only the worst of each
  group.
* The ECO was not run on a layout other than run 30's.
