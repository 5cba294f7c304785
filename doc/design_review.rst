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
       ``s_axi_aclk`` rising edge, ``rst_n`` within 1.5 ns (DR-26), and the
       reset inputs are timed against ``s_axi_aclk``.
     - ``test=core_reset``, and ``make reset_path`` on the final layout
       at the 5.5 ns assertion time (section 3)
   * - DR-14
     - An AXI reset clears the core's handshake state asynchronously but the
       AXI request only at the next AXI edge, so the core edge between them
       pushes the same queue entry twice.
     - high
     - The AXI reset reaches no register of the core domain. The request
       toggles, their address and data and the core's handshake take the
       core reset alone, so an AXI reset changes nothing that a core edge
       samples (DR-25).
     - ``test=axi_reset``, ``make reset_cross``
   * - DR-15
     - During BIST the AXI port accepts a queue push and answers OKAY while
       the queue is held in reset, and the entry is lost.
     - medium
     - The AXI port treats BIST as a core reset, changing state on AXI clock
       edges: readys low, SLVERR for an accepted transaction. The readys
       close from the ``mbist_en`` synchronizer's output, one edge before
       the controller acts on it (DR-24).
     - ``test=bist``, ``test=bist_port``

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
specification (section 9.2) requires the assertion within 1.5 ns of the
``s_axi_aclk`` edge for the stream ports (DR-26). The constraints of the
functional and BIST modes give ``rst_n`` the input delay of 5.5 ns, the
latest of the specification's limits, which is the stricter case for the
AXI ready outputs and every recovery check. The AXI ready registers are cleared through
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

4 Push and Release at One Edge on a Full Queue
==============================================

This review covers one change of the bookkeeping queue's rule, made after
release 1.1. Release 1.2 carried it as an ECO of the routed layout, and from
release 1.3 on it stands in the RTL. In release 1.1 a QUEUE write that the
core takes at the clock edge that frees a slot of a full queue is refused
with SLVERR and sets STATUS.OVERFLOW. With the change, fullness is judged
after the release of the same edge: a push and a release at one edge both
take effect, on a full queue too. A push to a full queue at an
edge without a release is refused as before. Nothing else changes at the
ports (the specification, section 7, and the interface description,
sections 3, 4, 5.2 and 6).

The change was worked through on the RTL of release 1.1, case by case, on
the real signals. Two outcomes differ in the RTL since the fixes of
section 8: the BIST hold of cases 7a and 7b begins one edge later (DR-24),
and in case 9a the write whose handshake came before the AXI reset is taken
at X (DR-25). The traces in section 4.5 come from a simulation made for
the review. It wires the AXI slave, the register file, the queue, the four
reset synchronizers, the ``mbist_en`` synchronizer and the BIST controller
as the top level does, and drives the engine's take and the look buffer's
release as registers at chosen edges. Its "1.2" columns use the RTL with the
single change of DR-16. The bench checks that cover the cases work at the
ports only, and are named in the table of section 4.2 by run and step.

4.1 Signals and edges
---------------------

A QUEUE write is taken at a rising edge of ``clk`` between two
``s_axi_aclk`` edges. In this section that edge is called X. X − 1 and X + 1
are ``s_axi_aclk`` edges. At X the register file decides from
``write_take``, the address decode and the queue's ``full``:

* ``push = write_take & write_valid & (register == QUEUE) & ~full``
* ``write_refused = (register == QUEUE) & full``. It feeds ``write_error``
  (SLVERR) and the sticky OVERFLOW bit.

In the queue:

* ``full = count[2]`` in release 1.1, ``full = count[2] & ~free`` in 1.2.
  ``count`` is the count registered before the edge.
* ``free = skip | drained``, where
  ``skip = queue_take & filled & (head_burst != queue_burst)`` (a later
  burst's take) and
  ``drained = release_valid & filled & (head_burst == release_burst)``.
* On ``free``, ``head`` and ``head_burst`` advance. On ``push``, the entry
  at ``tail`` is written and ``tail`` advances.
* ``count <= count + push − free``.
* ``last_entry = entry[tail − 1]`` is the QUEUE read-back, and
  ``entry[head]`` is what the engine copies.

The engine's ``queue_take`` and ``queue_burst`` and the look buffer's
``release_valid`` and ``release_burst`` are registers of the ``clk``
domain. So ``free`` is combinational from ``clk`` registers only. The
engine copies ``entry[head]`` at the edge after ``queue_granted`` rises, and
a grant never frees a slot. ``s_axi_awready`` and ``s_axi_wready`` do not
look at the queue at all. The AXI port takes every write, and the queue
shows only in the response. ``write_error`` is registered at X, and
``s_axi_bresp`` is presented at X + 1 as ``write_error | ~core_up``.

A full queue has ``head == tail``, so a push taken together with a release
writes the slot that the release frees. That slot's entry is no longer
needed at X:

* A drained release comes after the looks of the burst's last range bin
  have left set L. The engine copied that entry at its first window pass.
* A skip releases the entry of an earlier burst. That entry was either
  copied already or is released unused.

After X, ``head == tail`` again and the count stays at 4. No push can write
the new head slot before the engine copies it:

* Such a push would need another release first.
* A release needs ``head_burst`` to differ from the taking burst, or the
  head burst's own drain. Neither can come before its grant.

4.2 Cases
---------

.. list-table::
   :header-rows: 1
   :widths: 16 21 25 12 26

   * - Case
     - Outcome in 1.1
     - Outcome in 1.2
     - Finding
     - Bench check
   * - 1 Push and drained release at X, queue full. Entry 0 was copied at
       burst 0's take. ``head = tail = 0``.
     - SLVERR at X + 1, OVERFLOW set. The release alone takes effect:
       ``head`` 0 to 1, count 4 to 3. QUEUE reads entry 3.
     - Both take effect. Entry 0 is overwritten by the pushed entry, and
       ``head`` and ``tail`` both go 0 to 1. The count stays at 4. OKAY at
       X + 1, OVERFLOW clear, QUEUE reads the pushed entry. Bursts 1 to 4
       then take entries 1, 2, 3 and the pushed one. Nothing is lost.
     - DR-16, DR-18
     - ``test=exponent_queue``, push at the release of burst 0
   * - 2 Push and skip release at X, queue full. Burst 0 has no tiles, and
       burst 1 first looks for its entry at X.
     - SLVERR, OVERFLOW set, count 3. Burst 1 is granted at X + 1 and
       copies entry 1 at X + 2.
     - Both take effect. The push fills slot 0 (burst 0's unused entry).
       Burst 1 is granted at X + 1 and copies entry 1 at X + 2, as before.
       OKAY, OVERFLOW clear, count 4.
     - DR-17
     - ``test=directed``, segments 0 and 1
   * - 3 Push at the edges of the take of the head entry, queue full, no
       release. ``queue_take`` rises at X − 3 to X, so the grant falls at
       X − 2 to X + 1.
     - Refused at every offset: SLVERR, OVERFLOW set, count 4. Entry 0 is
       copied intact.
     - As 1.1. Neither a grant nor a take of the head burst frees a slot.
     - none
     - ``test=directed``, segments 5 to 7 (pushes at X − 1, X and X + 1
       of the take)
   * - 4 Read of QUEUE beside the push. The write goes first, so the read
       is taken at X + 1. Also a read alone at X.
     - Beside the push: entry 3, the last accepted entry. Alone at X: the
       last entry, whatever the release does.
     - Beside the push: the pushed entry. Alone at X: as 1.1, since
       ``last_entry`` depends on ``tail`` only.
     - none
     - ``test=exponent_queue``, read of QUEUE beside the push at the
       release of burst 0. The read alone at X is not aimed.
   * - 5 QUEUE_COUNT at and after X. A STATUS read is taken at X + 1 at
       the earliest.
     - 4 before X, 3 from X on.
     - 4 before and after X, then 3 at the next release.
     - none
     - ``test=exponent_queue``, ``test=directed`` segment 1 and
       ``test=axi_reset``: STATUS read after the push
   * - 6a Core reset, ``rst_n`` falling 5.5 ns after X − 1, which is
       3.2 ns before X.
     - At X the queue, the registers, the engine and the handshake are in
       reset. SLVERR at X + 1, no effect.
     - As 1.1
     - none
     - ``test=core_reset``, segment 6
   * - 6b Core reset, ``rst_n`` falling 5.5 ns after X + 1.
     - SLVERR presented at X + 1 and kept until ``s_axi_bready``. The
       reset then clears the queue and STATUS.
     - OKAY presented at X + 1 and kept. The reset then clears the queue
       with the pushed entry.
     - none
     - ``test=core_reset``, segment 7
   * - 7a BIST entry, ``mbist_en`` rising after X − 3. ``func_release``
       falls just after X.
     - Refused at X and SLVERR at X + 1. OVERFLOW is set at X and cleared
       with the hold.
     - Push and release take effect at X, OKAY at X + 1. The hold then
       clears the queue.
     - DR-20
     - ``test=bist``, fourth entry
   * - 7b BIST entry, ``mbist_en`` rising after X − 5. The hold begins
       after X − 2.
     - ``write_valid`` is low at X: SLVERR, no effect.
     - As 1.1
     - none
     - ``test=bist``, fifth entry
   * - 8 Push at X on a full queue, with the release at X − 1 or X + 1.
     - X − 1: taken (count 3 at X). X + 1: refused.
     - As 1.1: a push at an edge without a release is refused.
     - none
     - Release at X + 1: ``test=directed``, segment 0. Release at X − 1:
       not aimed on a full queue; the queue then holds three entries, as
       for the push at the release of burst 5 in ``test=exponent_queue``.
   * - 9a AXI reset, ``s_axi_aresetn`` falling 5.5 ns after X − 1.
     - The request and the handshake are cleared. Not taken, no response.
       The release takes effect, count 3.
     - As 1.1
     - none
     - ``test=axi_reset``, push at the release of burst 2
   * - 9b AXI reset, ``s_axi_aresetn`` falling 5.5 ns after X + 1.
     - Taken and refused at X: count 3, OVERFLOW set. No response.
     - Taken at X: count 4, QUEUE reads the pushed entry, OVERFLOW clear.
       No response.
     - none
     - ``test=axi_reset``, push at the release of burst 0
   * - 10 Decision path and response timing.
     - ``push`` and ``write_refused`` read ``count[2]``, a register.
       Response at X + 1.
     - Both now also depend on the take and release registers through
       ``free``. The decision stays in the ``clk`` domain and is
       registered at X, so no path enters the AXI domain without a
       register. Response at X + 1, as before.
     - DR-16
     - Timing of the push cone (section 4.4)

The responses and STATUS values that the bench requires of the pushes in
``test=exponent_queue``, ``test=directed`` and of the pushes that the model
can judge in the other three runs come from the model's queue rule through
the vectors (the verification plan, section 3). The bench checks are
described in the verification plan, sections 5 and 5.3.

The list of single edits that the runs must catch (the verification plan,
section 6) gains two edits: "Queue full judged before a release in the same
cycle", which is the 1.1 rule, and "Refusal judged before, push after the
release", which is the split of DR-16. The edit "Queue full judged after a
release in the same cycle" is now the design and leaves the list.

4.3 Findings
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Suppose 1.2 is made by letting the register file's ``push`` pass
       when a release comes, while ``write_refused`` still reads ``full``.
       Then the push at X writes the entry, the write is answered SLVERR
       and OVERFLOW is set. Software pushes the entry again, and every
       later burst takes the entry of the burst before it.
     - high
     - The queue's ``full`` is ``count[2] & ~free``, one gate at the
       queue's full output. ``push`` and ``write_refused`` keep reading
       that one signal, so SLVERR, OVERFLOW and the push cannot disagree.
       This lengthens the push cone (section 4.4).
     - ``test=exponent_queue``, push at the release of burst 0, and the
       edit "Refusal judged before, push after the release"
   * - DR-17
     - ``test=directed`` of release 1.1 places the release edge X by a push
       refused at X and one taken at X + 1. That holds only while full is
       judged before the release. On the 1.2 RTL the push at X is answered
       OKAY, and the run fails (section 4.6).
     - medium
     - Segment 0 aims at X − 1 (refused) and segment 1 at X (taken). This
       places X under the 1.2 rule and makes segment 1 the check of case
       2. The verification plan's section 5.3 changes with it.
     - ``test=directed``, segments 0 and 1
   * - DR-18
     - ``test=exponent_queue`` of release 1.1 aims a dummy entry
       (0xDEADBEEF) at the release of burst 0 on the full queue. On the 1.2
       RTL it is taken and becomes burst 4's entry, and the run fails on
       the response, the reads, the checkpoints' QUEUE_COUNT and burst 4's
       tags (section 4.6).
     - medium
     - The entry of burst 4 is aimed at that release, with OKAY,
       QUEUE_COUNT 4 and OVERFLOW clear required. A sixth burst waits for
       its entry.
     - ``test=exponent_queue``, push at the release of burst 0
   * - DR-19
     - The specification (section 7), the interface description (sections
       3, 4 and 5.2), the verification plan (sections 5, 5.3 and 6), the
       comment at the register file's ``push`` and the vector generator's
       comment on segment 0 of ``test=directed`` stated the 1.1 rule.
     - low
     - Reworded for the changed rule. The specification and the interface
       description state the rule alone, and the verification plan keeps
       the release 1.1 rule only where it says what a bench check told
       apart.
     - Reading of the documents
   * - DR-20
     - This case is already present in 1.1. A write that the core takes at
       the edge where the BIST hold begins (``mbist_en`` raised after the
       ``s_axi_aclk`` edge three edges earlier) is answered OKAY, and the
       hold then clears its effect. The interface description (section 6)
       said that the port answers accepted transfers with SLVERR on BIST
       entry, and the verification plan accepted OKAY only with the write
       in effect after the exit. 1.2 adds the push at a release on a full
       queue to this class.
     - low
     - No change to the RTL. The interface description, section 6, row
       "BIST entry": a transaction that the core takes before the hold
       begins is answered as usual, and the hold then clears its effect
       with the registers. The verification plan's reading of "Access
       offered during BIST" changes to match.
     - ``test=bist``, fourth and fifth entries

4.4 Logic change and timing
---------------------------

The smallest change is one AND gate with an inverted input on the queue's
``full`` output: ``full = count[2] & ~free``. ``free`` already exists as the
enable of ``head`` and ``head_burst``. ``count`` needs no change, since
``count + 1 − 1`` keeps 4. ``tail``, the entry write and ``last_entry``
need no change either. There is no loop, because ``free`` reads
``filled``, not ``full`` or ``push``.

The change lengthens a path. The take and release registers now reach the
push decode, which enables the 128 entry registers, ``tail``, ``count``,
``write_error`` and OVERFLOW. Before, they reached only ``head``,
``head_burst`` and ``count``. The added logic is the equality of
``head_burst`` with ``release_burst`` or ``queue_burst`` (eight XNORs and a
two-level AND tree), the gating with ``queue_take`` or ``release_valid``
and ``filled``, the OR into ``free``, and the new gate. All of it is in the
``clk`` domain.

The inter-clock path from the AXI domain's ``write_request`` into
``write_take`` is unchanged. It still has one ``clk`` period from its
``s_axi_aclk`` edge.

A pre-layout estimate was made on the two modules alone, outside the flow.
It is not a project run and not a sign-off figure:

* Setup: slow corner library, ideal clock, no wires, 0.26 ns uncertainty,
  and every input from a register.
* In 1.1, the cone into those registers arrives at 3.904 ns, and from the
  take and release registers at 2.197 ns.
* With the change, the cone arrives at 4.094 ns, and from the take and
  release registers at 3.762 ns. That path runs through an XNOR, NAND4,
  OR4, NAND3 and NAND2 ahead of the push decode's unbuffered fanout.

Against the 8.695 ns period this leaves a wide margin. The design's worst
setup slack, +0.577 ns in the sign-off run of run 29, lies on a path from
tile macro read data to its BIST compare register, which the change does
not touch. The first synthesis and the sign-off timing of 1.2 give the real
slack of this cone, and the timing record should report it by name.

4.5 Traces
----------

Each row is one rising edge of ``clk``. The columns are:

* ``a``: the edge is also an ``s_axi_aclk`` edge.
* ``taken``: the request taken at the edge (W for the QUEUE write, R for
  the read).
* ``take``, ``rel``, ``skip``, ``drn``, ``full``, ``push``, ``ref``: the
  values in the cycle before the edge. ``ref`` is ``write_refused``.
* ``head`` to ``OVF``: the registers after the edge.
* ``bvalid`` and ``bresp``: the AXI response after the edge.

Entries i = 0 to 3 hold A000000i, and the pushed entry is B4B40004. In
every case the write was offered after X − 7, ``s_axi_awready`` rose at
X − 3, and the handshake was at X − 1.

Case 1, drained release of burst 0 at X, full queue. Burst 0 copied
A0000000 earlier.

.. code-block:: text

   1.1   a taken take rel skip drn full push ref | head tail count last_entry werr OVF | bvalid bresp
   X-1   a   -     0    0   0    0   1    0    1  |  0    0    4   A0000003    0    0  |  0      OKAY
   X         W     0    1   0    1   1    0    1  |  1    0    3   A0000003    1    1  |  0
   X+1   a   R     0    0   0    0   0    0    0  |  1    0    3   A0000003    1    1  |  1      SLVERR
   X+3   a   -                                    |                                   |  read returns A0000003

   1.2
   X-1   a   -     0    0   0    0   1    0    1  |  0    0    4   A0000003    0    0  |  0
   X         W     0    1   0    1   0    1    0  |  1    1    4   B4B40004    0    0  |  0
   X+1   a   R     0    0   0    0   1    0    1  |  1    1    4   B4B40004    0    0  |  1      OKAY
   X+3   a   -                                    |                                   |  read returns B4B40004

In 1.2 a STATUS read then returned 0x40 (QUEUE_COUNT 4, OVERFLOW clear).
The takes of bursts 1 to 4 copied A0000001, A0000002, A0000003 and B4B40004,
and QUEUE_COUNT was 0 after their releases.

Case 2, skip of burst 0 at X by burst 1's take, full queue. ``grant`` and
``queue_granted`` are added.

.. code-block:: text

   1.2   a taken take skip full push ref grant | head tail count last_entry werr OVF granted copied   | bvalid bresp
   X-1   a   -     0    0    1    0    1    0   |  0    0    4   A0000003    0    0     0    -        |  0
   X         W     1    1    0    1    0    0   |  1    1    4   B4B40004    0    0     0    -        |  0
   X+1   a   R     1    0    1    0    1    1   |  1    1    4   B4B40004    0    0     1    -        |  1      OKAY
   X+2       -     1    0    1    0    1    0   |  1    1    4   B4B40004    0    0     0    A0000001 |  1

   1.1: as 1.2 up to the skip, but push 0 at X, count 3, werr 1, OVF 1,
   SLVERR at X + 1, copied A0000001 at X + 2, read returns A0000003.

Case 3, ``queue_granted`` rising at X, the edge of the push, full queue, no
release. The trace is the same in 1.1 and 1.2.

.. code-block:: text

         a taken take skip drn full push ref grant | head tail count last_entry werr OVF granted copied   | bresp
   X         W     1    0    0   1    0    1    1   |  0    0    4   A0000003    1    1     1    -        |
   X+1   a   -     1    0    0   1    0    1    0   |  0    0    4   A0000003    1    1     0    A0000000 | SLVERR

With ``queue_take`` rising at X − 3, X − 2 or X, the outcome was the same:
SLVERR, OVERFLOW set, count 4, and A0000000 copied.

Case 6, core reset with case 1's timing. ``rst_func_n`` is shown after the
edge.

.. code-block:: text

   6a (rst_n falls at X-1 + 5.5 ns; everything on rst_func_n and handshake_rst_n clears at once)
   1.1, 1.2  X     (in reset: no take, no push) head 0 tail 0 count 0 last 00000000 OVF 0 rst_func_n 0
             X+1 a bvalid 1 SLVERR (core_up cleared by the AXI copy of the reset)

   6b (rst_n falls at X+1 + 5.5 ns)
   1.1  X     W  drn 1 full 1 push 0 ref 1 | head 1 tail 0 count 3 last A0000003 werr 1 OVF 1
        X+1 a                              | bvalid 1 SLVERR, kept until s_axi_bready
        X+2                                | head 0 tail 0 count 0 OVF 0 rst_func_n 0
   1.2  X     W  drn 1 full 0 push 1 ref 0 | head 1 tail 1 count 4 last B4B40004 werr 0 OVF 0
        X+1 a                              | bvalid 1 OKAY, kept until s_axi_bready
        X+2                                | head 0 tail 0 count 0 last 00000000 rst_func_n 0

After the release of the reset, STATUS and QUEUE read 0 in every case.

Case 7, BIST entry with case 1's timing. ``mbist_en`` reaches the
controller through two stages, and ``func_release`` falls after the third
edge.

.. code-block:: text

   7a (mbist_en rises after X-3; func_release falls just after X)
   1.1  X     W  drn 1 full 1 push 0 ref 1 | count 0 (hold) werr 1 OVF 0 (set at X, cleared by the hold)
        X+1 a                              | bvalid 1 SLVERR
   1.2  X     W  drn 1 full 0 push 1 ref 0 | count 0 (hold) werr 0 OVF 0
        X+1 a                              | bvalid 1 OKAY   (entry cleared by the hold: DR-20)

   7b (mbist_en rises after X-5; func_release falls just after X-2)
   1.1, 1.2  X   W  write_valid 0 (hold) push 0 | werr 1 | X+1 a bvalid 1 SLVERR

After the exit, STATUS and QUEUE read 0 in every case.

Case 8, release one edge away from the push, full queue. The trace is the
same in 1.1 and 1.2.

.. code-block:: text

   release at X-1:  X-1 a drn 1 | head 1 count 3 ;  X W push 1 | tail 1 count 4 last B4B40004 | X+1 OKAY
   release at X+1:  X   W ref 1 | count 4 werr 1 OVF 1 ;  X+1 a drn 1 | head 1 count 3 | SLVERR

Case 9, AXI reset with case 1's timing.

.. code-block:: text

   9a (s_axi_aresetn falls at X-1 + 5.5 ns)
   1.1, 1.2  X  drn 1, write not taken | head 1 tail 0 count 3 OVF 0 ; no response
   9b (s_axi_aresetn falls at X+1 + 5.5 ns; bvalid raised at X+1 is cleared before X+3)
   1.1  X  W ref 1  | head 1 tail 0 count 3 last A0000003 OVF 1 ; no response
   1.2  X  W push 1 | head 1 tail 1 count 4 last B4B40004 OVF 0 ; no response

After the AXI reset, the STATUS and QUEUE reads in 1.2 gave 0x40 and
B4B40004, against 0x32 and A0000003 in 1.1.

4.6 What was run and what was not
---------------------------------

The following were run:

* **Simulation of the queue cases for the review.** It covered cases 1 to 9
  on the RTL of release 1.1 and on the RTL with the change of DR-16, in 14
  steps per state, and every outcome of section 4.2 held for its state. It
  reaches inside the design and is not kept in the repository. The bench
  checks named in section 4.2 stand for it.
* **The bench of release 1.1 on the changed RTL**, ``test=exponent_queue``
  and ``test=directed``, for the review. Both failed as DR-17 and DR-18
  describe, on the push at the release of burst 0 answered OKAY and on
  segment 0's push at X answered OKAY. This run was not repeated for the
  revised documents.
* **The bench of release 1.2** on the patched copy of the sources, through
  the design, bench, coverage and mutant checks of the sign-off
  configuration: all twelve runs passed, and coverage and mutants met their
  bars (the verification plan, section 6.1).
* **The bench of release 1.2 on the RTL of release 1.1** and on two single
  edits of the 1.2 RTL, "Refusal judged before, push after the release" and
  "A take frees a slot for a push on a full queue". Each failed on the
  checks that the verification plan, section 6.1, lists, and the checks of
  the cases that are the same in both releases passed on the 1.1 RTL.
* **Timing estimate of section 4.4**, outside the flow.

The following were not run for this review:

* the four-state and gate-level simulations of release 1.2;
* synthesis, layout, sign-off timing and equivalence of release 1.2, which
  the ECO of the layout gives, and which release 1.3 repeats from the RTL
  with the change folded in;
* a check of the gate count of the change in the netlist;
* a read of QUEUE alone at the push edge (case 4) and a push on a full
  queue one edge after a release (case 8), which need no aim of their own.

The model takes queue entries in order and does not model cycles. The rule
of section 7 of the specification is in the model as ``queue_push``, which
gives the response, QUEUE_COUNT and OVERFLOW for a push from the count
queued and the releases at its edge. The vector generator writes its
judgement of each aimed push into the vectors, and the bench requires it.

5 The 125 MHz Speed Grade
=========================

The limits of the 125 MHz grade and the plan of the work were read against
the requirements, the 115 MHz limits, the released constraints and bench,
and the sign-off's rules. Five faults were shown (SG-1 to SG-5). The changes
that the grade then needed in the RTL and the layout are DR-21 and DR-22.
The closure record of the 125 MHz grade gives the reports behind each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The bench checks 1,972 cycles per range bin, a BIST miss 9 edges
       after its read, BIST done at 5,131 cycles, an exponent lead of 264
       cycles and a register write's effect edge, each exactly. A bank
       write-back one cycle longer gives 1,992 cycles per bin, inside the
       2,100 limit, but the bench finds the release 20 edges late and four
       runs fail. An extra BIST compare stage fails ``test=directed``.
     - high
     - The grade keeps every latency and count that the ports show. RTL
       changes only move logic between existing registers, duplicate
       registers or restructure logic.
     - The sign-off bench, unchanged, on the new RTL
   * - SG-2
     - ``rst_n`` asserted 5.5 ns after an AXI edge must bring the AXI ready
       outputs down within the 9.5 ns output budget of the same period:
       16.0 - 5.5 - 9.5 - 0.26 = 0.74 ns. Run 32 took 2.02 ns, with a
       0.24 ns delay cell for removal at the AXI synchronizer; the same RTL
       at 8.0 ns took 2.05 ns.
     - high
     - DR-21: each ready output falls from a ready flag of its own.
     - ``make reset_path`` at 16.0 ns, ``test=core_reset``
   * - SG-3
     - The locked ``rst_n`` budget was 30% of the AXI period, 5.22 ns at
       57.5 MHz and 4.8 ns at 62.5 MHz, while the specification states
       5.5 ns. Constraints at 4.8 ns would pass the lock and give the
       recovery checks 0.7 ns that the chip does not give.
     - medium
     - Both limits files give ``rst_n`` 5.5 ns in func and bist. The
       constraints already set 5.5 ns.
     - The sign-off's constraint check with the new limits
   * - SG-4
     - The plan kept a target missed after three attempts on the pending
       list and let the release go on, while the release run fails on any
       open row.
     - medium
     - A grade with an open target is not released. The README and the
       release table then give the best layout and what limits it, and
       release 1.3 stays the signed-off part.
     - A rule of the release; no test
   * - SG-5
     - Release 1.3's commit lacks the 125 MHz limits, so its release run
       beside the new locked files fails the lock check.
     - low
     - Older releases are rebuilt from their commits away from the locked
       files, where the lock check does not apply, and the release table
       says so.
     - A rule of the release table; no test
   * - DR-21
     - The AXI ready outputs fall on a core reset through the AXI copy of
       ``rst_n``: its synchronizer's clear, the bypass multiplexer, the AND
       with the AXI reset, a fan-out of six clear pins and the ready
       register's clear-to-output. At 8.0 ns that took 2.05 ns of the
       0.74 ns (SG-2).
     - high
     - Three ready flags, each a two-stage synchronizer of ``rst_n`` in
       the AXI domain without a test bypass, stand one at each AXI ready
       pin, and each ready output is the AND of its register and its flag.
       The flags release on the same edge as the AXI copy, before any ready
       register can rise, so no port-visible cycle changes; the copy still
       clears the ready registers, and its clear must reach the AXI
       registers they feed by the next edge. The layout puts each flag, its
       gate and a reset buffer of its own beside the pin's output buffer,
       gives the flag's scan load a buffer beside it, and clocks the flags
       up to four AXI clock buffers early for their removal checks instead
       of delaying ``rst_n``.
     - ``make reset_path`` (both parts), ``test=core_reset``,
       ``test=axi_reset``, the sign-off's crossing check
   * - DR-22
     - The memory test's write data came from one register,
       ``bist_value``, with 832 macro data inputs across the block. Hold
       repair for the macros' inputs put 1.8 ns of delay cells on its
       shared trunk, and at 8.0 ns its setup slack into a look output macro
       was 0.04 ns, before any lead of the macros' clocks.
     - medium
     - Each macro takes its write data from a copy of its own, fourteen
       registers loaded from the same value on the same edge. The
       controller keeps one register for its own expected value.
     - ``test=bist``, ``test=directed``, ``make bist_netlist``

6 Revision 2, a Metal-Only Change
=================================

Revision 2 changes STATUS.BUSY and the ID of the 125 MHz part on the routed
layout of release 1.4 (run 42), with its spare cells and wiring alone. The
plan of the change was read against the RTL, the layout of run 42 and the
sign-off's frozen check, and four faults were shown (ECO-1 to ECO-4). The
run record of the change gives the figures behind each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - BUSY as the engine's busy ORed with the look buffer's busy flags
       has a gap. The engine's busy falls at the edge E0 at which the last
       look pass of range bin 7 sets ``looks_valid``, and the look buffer's
       busy flag rises only at E1, so a STATUS read taken at E1 returns 0
       with 256 samples still in the banks.
     - high
     - BUSY also takes ``looks_valid``, a complete tile waiting in the
       corner turn and ``out_valid``. Each term is a register, and each
       hands over to the next at one edge (specification, section 8.4).
     - ``test=smoke`` (a read at E1, and 0 at the edge after the last
       transfer), ``test=workload`` (a read at the last transfer),
       ``test=framing`` (a tile waiting in the second buffer)
   * - ECO-2
     - Four of the nets that the change must rewire (the ID decode, the
       ``out_valid`` and ``looks_valid`` register outputs and the engine's
       busy into the STATUS read) have wiring on Metal5 and Via4. Routed
       again whole, they change Metal5 and Via4, and a net cut off its old
       load keeps a Metal5 stub that the router marks as dead ends.
     - medium
     - The supply grid's four layers and Metal5 and Via4 are frozen in the
       configuration. The changed nets are routed on Metal1 to Metal4
       with every other net held as special wiring; a net with Metal5
       wiring that gains a load keeps its wiring and gets a branch to a
       point on it; no pin is moved off a net with Metal5 wiring, so the
       STATUS edit is placed one gate earlier, ANDed with the complement of
       the new terms; the guides are read for Metal5 before detailed
       routing.
     - The sign-off's frozen check (layers), ``make eco-masks`` on the two
       GDS files
   * - ECO-3
     - The reset path to the AXI ready pins passes by 0.015 ns, about
       11 fF of wire. A change that reroutes one of its nets, or the ready
       flags' clock, can lose that margin, and no metal-only change can win
       it back.
     - high
     - The change takes no spare from the AXI slave's clusters, which stand
       beside the ready flags, and the change fails if a net of that path
       or clock is among the changed nets. The reset path check on the
       changed layout reads that layout's own sign-off parasitics and fails
       when they are missing or older than the layout.
     - ``make eco-layout`` (38 held nets), ``make reset_path`` with
       ``RESET_PATH_SIGNOFF_ONLY=1``
   * - ECO-4
     - The spare check of the release requires every spare input on a tie
       cell and every output open, so a changed layout fails it by
       design, and a check that exempts the used spares by name alone
       would pass a spare connected but left out of the list, or a tie
       cell left without loads.
     - medium
     - The change writes the list of the spares that it took, tie cells
       included. The check requires that list to equal the spares now
       connected, counting a tie cell left without loads as used, and
       applies every other rule to all spares.
     - ``make spares_used``, ``make spares_used-bad`` (a used spare left
       out of the list, an unused one added)

7 Clock Gating of the 125 MHz Part
==================================

Release 1.6 is a new full layout of the 125 MHz part with revision 2's
function and the registers clock-gated by design. The plan of the gating
was read against the RTL, the documents and the run records before the
RTL was changed, and five faults were shown (PWR-1 to PWR-5). The
specification's section on clock gating gives the gates as built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PWR-1
     - A write-side gate of the corner turn that opens only on an offered
       or accepted sample shuts two edges after the last sample of a
       burst, with ``write_enable`` still set. The macro then keeps its
       write enables at that address, and the engine reads that word for
       every pulse of the tile. ``framing_fault`` sticks the same way, and
       with CTRL.ENABLE cleared in an input gap ``in_ready`` is never
       loaded again.
     - high
     - A gate replaces an existing load enable only, and its enable is the
       OR of every load condition of the registers under it. Handshake,
       state, pointer and one-cycle pulse registers stay on the free
       clock. Only the input data and the write data and address are
       gated.
     - ``test=smoke`` and ``test=workload`` (last tile followed by no
       input), ``test=ready_toggle`` (ENABLE cleared in a gap), on the RTL
       and on both netlists (sign-off bench and gate-level checks)
   * - PWR-2
     - After a tile's last inverse pass the engine is idle. A gate open
       only during passes would hold ``bank_capture``, and the look buffer
       would write the last captured word 256 times. Under output
       backpressure the drain runs between passes and the same happens to
       earlier range bins.
     - high
     - ``bank_capture``, ``tile_capture``, the wrappers' ``bist_miss``
       registers and the macros stay on the free clock. They are also the
       ends of the 0.57 ns macro-read budget, which a gate would cut
       through a shorter common clock path.
     - ``test=smoke``, ``test=backpressure``
   * - PWR-3
     - Gates of the AXI slave, register file and memory-test controller
       opened only by their own traffic lose the one-cycle fault pulses
       that set sticky STATUS bits while the port is idle, leave
       ``core_up`` stale so that a write offered during the BIST hold is
       taken, and keep ``func_release`` from being set after a core reset.
     - high
     - The sticky STATUS bits, ``core_up``, the AXI pin and ready
       registers, the memory-test controller's state and ``func_release``
       and the ``mbist_en`` synchronizer stay on the free clock. Only wide
       field and data registers with a load enable are gated.
     - ``test=framing`` and ``test=exponent_queue`` (a fault with the port
       idle, then a STATUS read), ``test=bist`` (an access during the
       hold), ``test=core_reset``, and the first access after a reset in
       every run
   * - PWR-4
     - The bench's workload run sets CTRL.STRESS. Gates that ignore it
       leave the window unit and the engine shut for much of the run, so
       the signed-off IR drop comes from a lighter load than the one the
       specification defines, while gates forced open by it show no saving
       in the same run.
     - high
     - CTRL.STRESS is ORed into the engine's and the window unit's gate
       enables, and the IR load stays ``test=workload``. The mission
       saving is measured on the same stream with CTRL.STRESS clear. The
       engine's bank write data take no STRESS: loaded in every cycle they
       drove the banks' data pins beyond the ungated load, and the
       sign-off's power figure exceeded its goal (run 48).
     - The sign-off's power and IR checks; ``make power`` with the
       per-unit comparison against release 1.5 in the power record
   * - PWR-5
     - With every gate's test enable on ``test_mode``, a stuck-at-0 on a
       gate's enable passes every scan shift and capture pattern, and BIST
       holds the processing in reset, so the part passes every production
       test.
     - high
     - Every gate's test enable is ``scan_en``, the exponent store's 32
       gates included: open in shift, functional in capture. The capture
       mode times the enable paths.
     - ``make scan_capture`` on the final netlist, and its bad input
       ``make scan_capture-bad`` (the engine's gate ``u_gate_round`` with
       its enable tied low must change ``scan_out``); the sign-off's
       capture mode. The check's patterns do not reach the enables of the
       queue entries', tile fields' and TILES gates (verification plan,
       section 6.5)

8 Ports of Release 1.6
======================

Four faults at the ports of release 1.6 were shown against the requirements
and the specification, each by a concrete case. The fixes are in the RTL,
the constraints and the project's own checks, and the run records give the
figures behind each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - TILES = 1, burst 0's tile held by the engine, 2,047 samples of burst
       1 accepted at every edge, and the last sample then offered only at
       every other edge. ``in_ready`` fell at each edge at which it was
       high, whether or not a sample came, so the sample was refused until
       the engine freed the first buffer (11,894 edges later). Software
       that then cleared CTRL.ENABLE and waited for BUSY at 0 entered BIST
       and lost the second tile.
     - high
     - ``in_ready`` needs the other buffer only when the sample offered at
       the pin completes the tile, judged from ``in_valid`` and the MARK
       bit at the pins (specification, section 3.2).
     - ``test=last_sample``
   * - DR-24
     - A write of TILES and a read of ID kept offered while ``mbist_en``
       rises. The AXI slave sampled ``func_release`` at AXI edges, and the
       ready registers took it at the next one, so writes and reads were
       accepted up to four edges after the hold began and answered SLVERR.
       At the phase where the first edge that samples ``mbist_en`` lies
       between AXI edges, no ready decided at an AXI edge can know of the
       hold that begins two edges later.
     - medium
     - The controller acts on a register after the ``mbist_en``
       synchronizer, so the hold begins one edge later, and the AXI ready
       registers load only while the synchronizer's output is clear. No
       AXI transfer is accepted at an edge of the hold (interface
       description, section 6).
     - ``test=bist_port``, ``test=bist``
   * - DR-25
     - An AXI reset asserted 6.3 ns after an AXI edge, after an odd number
       of writes. The request toggle was cleared through the AXI domain's
       synchronizer and the core's seen toggle through the core domain's,
       with no bound between the two arrivals, so a core edge between them
       took a write that was never sent, or pushed a QUEUE entry twice. A
       write in flight could push with its count, tail and entry deciding
       on a request that was being withdrawn.
     - high
     - The AXI reset clears only the AXI domain's pin, ready, pending and
       response registers. The request toggles, address and data and the
       core's handshake take the core reset alone, and the address and
       data freeze until the core has taken the request. A request whose
       handshake came before the AXI reset is taken once, whole.
     - ``make reset_cross``: no path from ``s_axi_aresetn`` through clear
       pins ends in the ``clk`` domain, with ``make reset_cross-bad``;
       ``test=axi_reset``
   * - DR-26
     - ``rst_n`` asserted 5.5 ns after an AXI edge while a look leaves and
       ``in_ready`` is high. The next ``clk`` edge follows 2.5 ns later, and
       the stream budgets need the ports settled 4.3 ns and 3.5 ns before
       it, so the detector and the source could take a transfer from logic
       already in reset. The clear of ``in_ready`` ran 6.8 ns from the pin
       through the reset tree in run 49.
     - high
     - ``rst_n`` must be asserted within 1.5 ns of the AXI edge. Port flags
       in the ``clk`` domain, cleared straight from ``rst_n``, gate
       ``in_ready`` and ``out_valid`` beside their pins, and both load the
       BIST hold at the edge at which it begins. ``out_data`` and
       ``out_tag`` read 0 from the second edge.
     - ``make reset_path`` through the flags against the stream budgets,
       and ``make reset_path-bad`` with the assertion at 5.5 ns
