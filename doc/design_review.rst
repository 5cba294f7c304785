.. ============================================================================
.. design_review.rst : review findings on the architecture and their fixes
.. ============================================================================

=====================================
Matadi-SAS Design Review
=====================================

1 Findings
==========

The architecture was reviewed twice before design work, each time against the
requirements and the plan alone, by working concrete cases through it. The
findings are listed in the following table with the failing case, the
severity, the fix now in the specification, and the bench run or layout run
that covers each. Bench runs are named by their plusargs and are described in
the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A registered ``out_ready`` reaches the look buffer one cycle late, so a
       sample is sent twice and the look shifts by one. ``s_axi_bready`` and
       ``s_axi_rready`` repeat responses the same way.
     - high
     - The three ready inputs drive their output registers' load enables
       directly. Data and valid inputs stay registered.
     - ``test=ready_toggle``
   * - DR-2
     - With ``out_ready`` low for 3,000 cycles, burst B+1's first window pass
       takes the head entry, which is still burst B's, and is cut and tagged
       with B's centroid and azimuth start.
     - medium
     - Separate take and release of queue entries. Tags travel with their
       looks from the window pass.
     - ``test=backpressure``
   * - DR-3
     - With adjacent-bin spectrum words a window pass needs three or four
       words from one bank pair per cycle, and takes 32 cycles instead of 16.
     - medium
     - Two lanes on two transforms of one shape. Spectrum words
       (X[f], X[f+128]) with bit 0 XOR bit 5 of f as bank select.
     - ``test=centroid_sweep``, ``test=workload`` (cycles per range bin)
   * - DR-4
     - ``rst_n`` falls 2 ns after an AXI edge and ARVALID is accepted at the
       next AXI edge, 15.4 ns into the core reset, so a queue push can be
       accepted and lost.
     - high
     - An AXI-domain copy of ``rst_n`` clears the ready registers at once.
       An accepted transaction is answered with SLVERR.
     - ``test=core_reset``
   * - DR-5
     - A STATUS read is in flight when ``s_axi_aresetn`` falls, and the first
       read after the reset returns the stale STATUS value.
     - high
     - The AXI side is cleared, and the core-domain copy clears only the
       register file's handshake. Every request is taken exactly once.
     - ``test=axi_reset``
   * - DR-6
     - A marker in the first cycle after a core reset starts a burst before
       software restores the tile count. An early marker puts the next
       burst's first tile into the old burst.
     - medium
     - ``in_ready`` stays low until CTRL.ENABLE is set. Samples are dropped
       until a marker, the count is latched at each marker, and framing
       faults close the burst at its last complete tile with a sticky bit.
     - ``test=framing``, ``test=core_reset``
   * - DR-7
     - ``mbist_en`` rises during traffic, BIST accesses collide with the
       engine, and the output sends looks built from march data.
     - medium
     - ``mbist_en`` is synchronized, the functional logic is held in reset
       around A_BIST_EN with its ports idle, and leaving BIST acts as a core
       reset.
     - ``test=bist``
   * - DR-8
     - The exponent store and the input logic fill the strip beside the
       corner-turn macros to 78%, and that strip is the only route from the
       arm to the engine.
     - high
     - The exponent store sits in the bottom band beside the alignment
       stage, its only reader.
     - Floorplan run records in ``runs/``
   * - DR-9
     - Twelve multipliers and 7,700 scan flip-flops are missing from the size
       estimate, which grows to about 38,800 cells and 0.82 mm2.
     - medium
     - Size estimated in area and cells, outline from area, and the first
       synthesis counts both settings of BUTTERFLIES.
     - Trial synthesis record in ``runs/``
   * - DR-10
     - A macro input repaired for hold at the fast corner fails at the slow
       corner (1.03 ns against 1.105 ns of hold on A_DIN).
     - medium
     - Hold is timed and repaired at both corners, with about 0.75 ns of
       delay budgeted per macro input.
     - Sign-off hold at both corners, hold-buffer area script
   * - DR-11
     - Burst 1's marker arrives in burst 0's first tile, so burst 0 never
       reaches a window pass and burst 1 takes burst 0's entry. Every later
       burst uses its predecessor's centroid.
     - high
     - Bursts are numbered at each accepted marker and each tile carries its
       number. A burst takes the entry of its own number, and entries of
       bursts without tiles are released unused.
     - ``test=framing``
   * - DR-12
     - After output backpressure the drain of look 3 and the next range
       bin's inverse passes use the four set-L banks in the same cycles.
     - high
     - A range bin's window pass starts only after all four looks of the
       previous range bin have left set L.
     - ``test=backpressure``
   * - DR-13
     - ``rst_n`` falls 5 ns before an AXI edge with a write address offered.
       The master sees ready high through its 9.5 ns path while the slave,
       already cleared, accepts nothing, and the master waits forever.
     - medium
     - The chip asserts either reset alone only right after an
       ``s_axi_aclk`` rising edge, and the reset inputs are timed against
       ``s_axi_aclk``.
     - ``test=core_reset``, and ``make reset_path`` on the final layout:
       met by 0.321 ns at the 5.5 ns assertion time (section 3)
   * - DR-14
     - An AXI reset clears the core's handshake state asynchronously but the
       AXI request only at the next AXI edge, so the core edge between them
       pushes the same queue entry twice.
     - high
     - Both the AXI request and the core's handshake state are cleared
       asynchronously by the same reset, so no edge sees one without the
       other.
     - ``test=axi_reset``
   * - DR-15
     - During BIST the AXI port accepts a queue push and answers OKAY while
       the queue is held in reset, and the entry is lost.
     - medium
     - The AXI port treats BIST as a core reset, changing state on AXI clock
       edges: readys low, SLVERR for an accepted transaction.
     - ``test=bist``

2 Lesser Points
===============

The following points need no change of architecture and are settled in the
specification: the drain runs on its own while the input pauses, stress-mode
reads stay on the pass's own source pair, the look buffer reads ahead, the
clock alignment that the chip must meet is stated in the integration notes,
and a core reset can cut a look short, after which the next look begins with
its marker. The macros' fast Liberty is characterized at -55 C against the
cells' -40 C, and sign-off times hold with it as shipped. The macro power
added for the IR load comes on top of the simulated macro activity, so that
load is somewhat harsher than the requirement.

3 Reset Assertion Time
======================

The fix of DR-13 rests on the time at which the chip asserts ``rst_n``. The
specification (section 9.2) requires the assertion within 5.5 ns of the
``s_axi_aclk`` edge, and the constraints of the functional and BIST modes
give ``rst_n`` that input delay. The AXI ready registers are cleared through
the reset synchronizer of the AXI domain, and the clear must reach
``s_axi_awready`` by 7.63 ns, which the AXI output budget of 9.5 ns and the
setup uncertainty leave.

With the earlier budget of 40% of the AXI period (6.96 ns), the path missed
by 1.291 ns. At 5.5 ns it still missed by 0.181 ns, because hold repair had
put 0.59 ns of delay cells on the net that fed the synchronizers of both
domains, although only the core clock's needs delay for its removal check.
The layout flow now gives the core clock's synchronizer a branch of its own
ahead of hold repair, and keeps the AXI branch free of repair. The clear
then reaches ``s_axi_awready`` 1.81 ns after the pin, and ``make
reset_path`` passes by 0.321 ns on the final layout with its extracted
wires, at the slow corner, in a timing session with arcs through clear pins
enabled, which the sign-off timing leaves disabled. The removal check of the
AXI domain's synchronizer keeps +0.089 ns at the fast corner.
