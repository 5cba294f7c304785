.. ============================================================================
.. equivalence_1.rst : placed netlist proved equal to the RTL
.. ============================================================================

=====================================================
Run Record: Equivalence of the Placed Netlist and RTL
=====================================================

1 Result
========

The netlist of the detailed placement stage (``6_dpl``), after the scan swap,
the stitching of the 16 chains, repair and detailed placement, was proved
equal to the RTL in the functional mode by ``make equivalence`` with 4 threads,
on the databases of two successive flow runs. Each proof's certificate was
accepted by the checker's own proof checker, and ``make equivalence-bad`` passed
after each, as section 3 gives. The two checks are given in the following
table, with the start of the SHA-256 sum of the functional netlist that each
read.

=====  ==========  ====  ========  =============  =========  ===============
Check  Netlist     Exit  Wall (s)  Processor (s)  Peak (MB)  Bad input
=====  ==========  ====  ========  =============  =========  ===============
1      93bef203    0     51        113            669        exit 1, 125 s
2      6ca4909a    0     48        111            657        exit 1, 110 s
=====  ==========  ====  ========  =============  =========  ===============

The RTL was that of commit 6496e11 at BUTTERFLIES = 1. Both databases came
from flow runs on the working tree, whose layout scripts then held changes
not yet committed, so neither is one of the runs of the run table.

The points that both proofs compared and the storage elements on each side
are given in the following table.

=====================================  ===========  ===========
Points                                 RTL          Netlist
=====================================  ===========  ===========
Output ports, without ``scan_out``     117          117
Input pins of the 14 macros            3,668        3,668
Storage elements                       6,826        6,780
=====================================  ===========  ===========

The storage elements are the register bits and the 32 latch-based clock
gates. Synthesis left 46 register bits of the RTL without a flip-flop, all
in the transform engine, among them bits 6 to 0 of ``u_engine.centroid`` and
three bits of each operation stage from ``u_engine.operation[4]`` to
``[8]``. They count only by what they do at the ports and macro pins. The
macros are compared at their pins alone, and their contents are not
modelled.

2 Settings That Let Something Off
=================================

Four settings of the check narrow what the pass claims. Their exact keys
stand in the Flow Tools document, section 4. Each is given with its reason in
the following table.

====================================  =========================================================
Setting                               Reason
====================================  =========================================================
Registers free, not paired one to     Synthesis leaves 46 RTL register bits without a
one, and the RTL may power up in      flip-flop. A trial with paired registers ended without
whatever state serves                 an answer in 11 s, naming these bits.
``scan_en`` and ``test_mode`` held    The functional mode. Scan shift, the bypasses of the
at 0                                  reset synchronizers and the test enables of the clock
                                      gates are off.
No guard against pulses on clocks     The guard stops at once on an RTL with two clocks. A
and clears                            trial with it ended without an answer in 29 s, and one
                                      that let the crossings be judged as far as possible
                                      ended without an answer in 49 s at the reset
                                      synchronizers and the memory test registers.
RTL read as word-level cells          The form in which the reference is written.
====================================  =========================================================

Unknown values of the RTL are held to the strict rule: the netlist has to
agree whatever an unknown holds. The RTL has two such places, a constant and
an index past an end. The synthesis run gave the check no guiding stages,
and the proof did not need them. The trials ran on the database of an
earlier flow run of the same RTL, on which the settings of this record gave
a pass in 37 s.

3 Bad Input
===========

``make equivalence-bad`` first turned the first NAND2 of a copy of the
functional netlist, instance ``_18981_`` in both netlists, into a NOR2 and ran
the same check on it. Both times the check ended with exit 1, a difference, in
the times of the table in section 1. The difference was first seen at pin
A_MEN of the macro ``u_corner_turn.g_tile[3].u_tile.u_macro``.

That gate moved in the netlist of the BIST compare change, which put the first
NAND2 into the look buffer's stream logic, thousands of cycles from any port.
The check then gave no answer in its budget (exit 2) and the target failed.
The target now ties the D input of the register ``u_axi.s_axi_arready`` to
0 in the copy instead. The register keeps its RTL name in every netlist, and
the change shows at a port two AXI cycles after reset. On the run-16 netlist
the check ended with exit 1 in 47 s, with the difference at ``s_axi_arready``
in frame 10 and that register named as the suspect.

4 Not Covered
=============

The scan mode is not covered. With ``scan_en`` and ``test_mode`` held at 0,
the scan multiplexers of the flip-flops, the chain order, the ``scan_out``
ports and the test bypasses are not compared, and the chains are left to the
floorplan and scan targets. The memory test mode is covered, since
``mbist_en`` is left free. Pulses on clocks and clears, and the crossings
between ``clk`` and ``s_axi_aclk``, are not checked, and rest on the
synchronizers and the timing constraints. The proof holds one way from
power-up: each power-up of the netlist behaves as some power-up of the RTL.
Timing, the clock tree, routing and the contents of the macros are outside
the check.
