.. ============================================================================
.. specification.rst : Matadi-SAS block specification
.. ============================================================================

=====================================
Matadi-SAS Sub-Look Splitter
=====================================

1 Design
========

Matadi-SAS splits every ScanSAR burst into four azimuth sub-looks. It sits
between the range compressor and the multilook detector of a spaceborne SAR
processor. Range-compressed samples arrive in tiles of 8 range bins by 256
pulses. For each range bin the block runs a 256-point FFT along azimuth, cuts
four 64-bin looks out of the burst spectrum around the Doppler centroid,
weights and re-centres each look, and returns it to the time domain with a
64-point inverse FFT. Finished looks leave on a valid/ready stream with a tag
that lets the detector merge overlapping bursts.

The block is one flat level, ``matadi``, in IHP SG13G2. It comes in two speed
grades of one design: the core clock runs at 125 MHz and the register
interface at 62.5 MHz, or at 115 MHz and 57.5 MHz in the part of release 1.3.
Both grades have the same data path, cycle counts, outline, taps and pins. The
block holds 14 single-port SRAM macros and about 31,000 standard cells.

This specification describes revision 2 of the 125 MHz part. Revision 2 is a
metal-only change of revision 1, the part of release 1.4, made on that
release's routed layout with its spare cells. Both revisions are parts in
their own right, and they differ only in the two register fields that the
following table lists. The 115 MHz part of release 1.3 has the fields of
revision 1.

=============  ======================================  ========================
Field          Revision 2                              Revision 1 (release 1.4)
=============  ======================================  ========================
STATUS.BUSY    Set while the block holds work that     Set while a tile is in
               memory BIST entry would destroy         the engine
               (section 8.4)
ID             0x4D534102                              0x4D534101
=============  ======================================  ========================

The numbered sections below are normative. Where a rule is given as an
equation, the Python reference model in ``model/matadi_model.py`` computes
exactly that equation, and the testbench compares the RTL with it bit for bit.
The ports and registers are listed in the interface description, and the
outline, power grid and tap positions in the floorplan description.

2 Sample Format
===============

A sample is 40 bits wide at the input and at the output. The fields are
listed in the following table.

======  =========  ===========================================================
Bits    Field      Meaning
======  =========  ===========================================================
39      MARK       Input: first sample of a burst. Output: first sample of a
                   look.
38:32   EXP        Unsigned block exponent E, 0 to 127.
31:16   I          In-phase part, 16-bit two's complement.
15:0    Q          Quadrature part, 16-bit two's complement.
======  =========  ===========================================================

The value of a sample is (I + jQ) x 2^E. At the input, E is the exponent of
the range line (one pulse). At the output, E is the block exponent of the
look.

3 Input Framing
===============

3.1 Burst order
---------------

A burst is a sequence of tiles. A tile holds 8 range bins by 256 pulses, or
2,048 samples. Within a burst the samples arrive tile by tile, then pulse 0 to
255, then range bin 0 to 7 of the tile. The number of tiles in a burst is
taken from the TILES register at the burst's marker (a value of 0 means 256
tiles). A later write to TILES affects only the next burst.

The exponent of pulse p in a tile is taken from the sample of range bin 0 of
that pulse. The EXP fields of range bins 1 to 7 are not used.

3.2 Acceptance
--------------

``in_ready`` is low during a core reset, during memory BIST and while
CTRL.ENABLE is clear. After a core reset it stays low until software sets
CTRL.ENABLE. Otherwise ``in_ready`` is high while a tile buffer is free to be
filled. A sample is accepted in every cycle in which ``in_valid`` and
``in_ready`` are both high at the rising edge of ``clk``.

A buffer that holds part of a tile stays free until the tile's last sample
is accepted. When the other buffer is full, ``in_ready`` falls at the edge
at which that sample is accepted, whatever ``in_valid`` did before it. The
decision reads ``in_valid`` and the MARK bit at the pins, since a marker
starts a new tile instead of completing one.

The corner turn discards accepted samples until the first sample with MARK
set, which starts a burst. Each accepted marker increments an 8-bit burst
number, which starts at 0 after a core reset, so the first burst after a reset
is burst 0.

3.3 Framing errors
------------------

Two framing faults are defined. Both set the sticky STATUS.FRAMING bit.

* A marker that arrives before the burst's tile count is complete closes the
  burst at its last complete tile. The partly filled tile is discarded, and
  the marked sample is the first sample of the next burst.
* A sample without a marker where the tile count has ended is discarded, as
  are the samples after it up to the next marker. The burst itself is
  complete. Only the first such sample is a framing fault.

A burst that is closed before its first tile is complete has no tiles. Its
burst number is used up, and its queue entry is released unused (section 7).

3.4 Tiles
---------

A tile occupies two 512x64 macros, two samples to a word, so the four
corner-turn macros hold two tiles in ping-pong. Pulse p of range bin b is
written into word p mod 128 of that range bin, in the upper half of the word
(bits 63:32) for p < 128 and in the lower half for p >= 128, using the write
bit mask. Words 0 to 63 lie in the first macro of the pair and words 64 to
127 in the second, at macro address 64b + (p mod 64).

A tile is handed to the transform engine when its last sample has been
written. The engine reads it during the first pass of each of its eight range
bins, and the buffer is free again once the first pass of range bin 7 has
read its last word.

The exponent store keeps the 7-bit exponent of every pulse of both tile
buffers in registers, and the largest exponent of each tile, Emax, which is
tracked as the tile fills.

4 Forward Transform
===================

4.1 Arithmetic
--------------

All data inside the engine are 16-bit two's-complement I and Q pairs with a
block exponent. The following operations are used throughout.

Rounding shift right by r >= 1, for a component v:
``rsh(v, r) = floor((v + 2^(r-1)) / 2^r)``, and 0 for r >= 16.

Product with a Q14 coefficient c (16-bit, 1.0 = 16384):
``mul(v, c) = floor((v x c + 2^13) / 2^14)``.
A complex product with W = wr + j wi is
``cmul(b, W) = mul2(br, wr, -bi, wi) + j mul2(br, wi, bi, wr)``,
where ``mul2(a, c, b, d) = floor((a x c + b x d + 2^13) / 2^14)``, so that the
two partial products are added before the single rounding.

Redundant sign bits of a 16-bit component: the number of bits below bit 15
that equal bit 15, counted from bit 14 downwards, so that 0 and -1 have 15.
The headroom H of a block is the smallest redundant-sign count over all I and
Q components written to it.

4.2 Butterfly
-------------

Every pass uses one radix-2 decimation-in-time butterfly. With inputs a and b
and twiddle W the outputs are

``a' = a + cmul(b, W)`` and ``b' = a - cmul(b, W)``.

A pass whose twiddles are all 1 adds and subtracts the inputs directly.

4.3 Alignment and block scaling
-------------------------------

Every pass begins by aligning its input block so that it has exactly 2 bits of
headroom, which is enough for one butterfly. With input exponent B and
headroom H, the shift is s = H - 2, limited to s <= B so that the exponent
never falls below 0.

* For s > 0 every component is shifted left by s, and the exponent becomes
  B - s.
* For s < 0 every component becomes rsh(v, -s), and the exponent becomes
  B - s.
* For s = 0 the block is used as it is.

After alignment every component lies in -8,192 to 8,192, and the butterfly
output lies within 16 bits without saturation. The headroom of the outputs
is counted while they are written, and the next pass's shift and exponent are
computed in the single cycle between passes.

The first pass reads the corner-turn tile. Its inputs are aligned sample by
sample to the tile's largest exponent: the sample of pulse p becomes
rsh(v, Emax - E(p) + 2) component by component, and the block exponent becomes
Emax + 2.

4.4 Pass structure
------------------

The 256-point FFT of range bin x[0..255] (pulses) is computed in natural input
order and bit-reversed output order in 8 passes s = 0 to 7. In pass s the
half span is h = 128 / 2^s. For each group g = 0 to 2^s - 1 and each
k = 0 to h - 1 the butterfly combines positions 2gh + k and 2gh + k + h, with
twiddle W = exp(-j 2 pi m / 256), where m is the 7-bit bit reverse of g.
After pass 7, position p holds X[f], where f is the 8-bit bit reverse of p.

Pass 0 has only the twiddle 1. After pass 0 the positions 0 to 127 and 128 to
255 form two independent 128-point transforms, the even and the odd
frequency bins. With two butterflies these run as two lanes in lockstep, at
the same addresses.

The twiddle is the pair (C(m), -S(m)), where
``C(m) = round(16384 cos(2 pi m / 256))`` and
``S(m) = round(16384 sin(2 pi m / 256))``, rounded half away from zero. The
twiddle ROM holds C for m = 0 to 64 and derives every other value by symmetry,
which gives the same values.

The whole 256-point transform shares one block exponent and one headroom.
After pass 7 the burst spectrum has exponent B_S and headroom H_S.

4.5 Spectrum words
------------------

The spectrum is stored as 128 words. Word f, for f = 0 to 127, holds X[f] in
its upper half and X[f + 128] in its lower half. These are the same bin of
looks k and k + 2.

5 Looks
=======

5.1 Look extraction
-------------------

The Doppler centroid c of the burst is an unsigned 16-bit fraction of the
PRF. Its bin is ``cb = floor((c + 128) / 256) mod 256``. Look k, for k = 0 to 3,
takes the 64 bins that start at ``s_k = (cb - 128 + 64k) mod 256``, so that the
four looks tile the spectrum around the centroid and wrap at the PRF. Bin j
of look k, for j = 0 to 63, is spectrum bin ``(s_k + j) mod 256``.

Each bin is weighted by the real window weight
``w[j] = round(16384 (0.54 - 0.46 cos(2 pi j / 64)))``, rounded half away from
zero, and re-centred, so that bin j becomes position n = (j - 32) mod 64 of
the look spectrum Y_k. Y_k[n] is therefore the weighted spectrum bin
``s_k + ((n + 32) mod 64)``. The weight of the centre bin (j = 32) is 16384.

5.2 Inverse transform
---------------------

Looks k and k + 2 are transformed in lockstep as two lanes, first looks 0 and
2, then looks 1 and 3. Each look has its own block exponent from its first
pass onwards.

The 64-point inverse FFT is computed in bit-reversed input order and natural
output order in 6 passes u = 0 to 5. Position q holds Y[n], where n is the
6-bit bit reverse of q. Pass u combines positions q and q + 2^u for every q
whose bit u is 0, with twiddle W = exp(+j 2 pi m / 256), m = (q mod 2^u) x
2^(7 - u), that is, the pair (C(m), S(m)). After pass 5, position t holds
sample t of the look.

Pass 0 is the window pass. It reads the spectrum, applies the weights, and
adds no pass of its own. In it the butterfly at positions 2i and 2i + 1
combines Y[n] and Y[n + 32], where n is the 6-bit bit reverse of 2i. Its
inputs are the aligned spectrum bins a of look bin j = n + 32 and b of look
bin j = n, and its outputs are

``a' = mul(a, w[n + 32]) + mul(b, w[n])`` and
``b' = mul(a, w[n + 32]) - mul(b, w[n])``,

where each mul applies to I and Q separately. The window pass aligns the
spectrum with B_S and H_S as in section 4.3. The exponent after alignment is
common to both lanes, and the headroom of each lane is counted separately.

5.3 Look exponent
-----------------

The look's exponent E_k is the block exponent of its lane after pass 5. If
E_k exceeds 127 the output EXP field is 127, the sample values are left as
they are, and the sticky STATUS.EXPONENT bit is set. The exponent never falls
below 0 (section 4.3).

6 Output Stream
===============

Each range bin gives four looks of 64 samples each. They leave in the order
look 0, 1, 2, 3, each with sample t = 0 to 63. MARK is set on sample 0 of
every look. ``out_tag`` carries the look's tag with every sample, as the
following table shows.

=======  ============  ==================================================
Bits     Field         Meaning
=======  ============  ==================================================
31:30    SEQ           Burst number modulo 4
29:18    RANGE_BIN     Range bin within the burst, 8 x tile + range bin
17:16    LOOK          Look index k
15:0     AZIMUTH       Azimuth start of the burst, from its queue entry
=======  ============  ==================================================

A sample is transferred in every cycle in which ``out_valid`` and
``out_ready`` are both high at the rising edge of ``clk``. ``out_valid`` never
falls without a transfer, except at a core reset or on entry to memory BIST.
A core reset can end a look before its last sample, and the next look then
begins with MARK set.

7 Bookkeeping Queue
===================

Software pushes one entry per burst by writing the QUEUE register: the
Doppler centroid in bits 31:16 and the azimuth start in pulses in bits 15:0.
The queue holds four entries. Entry i belongs to burst i mod 256, counting
pushes and bursts from the core reset.

A burst takes its entry at its first window pass and waits there until the
entry has been pushed. Before it takes its entry, the entry of the previous
burst is released if that has not happened yet, and the entries of any
bursts without tiles in between are released unused. A burst's entry is also
released once the looks of its last range bin have left the bank set L, when
its last tile was complete at the count. The looks of a range bin carry their
tag from the window pass to the output, so output backpressure at a burst
boundary cannot mix two bursts' centroids or tags.

A push to a full queue is refused: the AXI write returns SLVERR, the queue is
unchanged, and the sticky STATUS.OVERFLOW bit is set. A push is judged full
against the count after any release in the same cycle, so a push and a
release in one cycle both take effect, also on a full queue, where the push
fills the entry that the release frees. A push to a full queue in a cycle
without a release is refused. A take of an entry releases nothing, so a push
to a full queue in the cycle of a take is refused as well.

8 Schedule and Throughput
=========================

8.1 Pass schedule
-----------------

The engine processes the range bins of a tile one at a time. For each it runs
the 8 forward passes, then the window pass and 5 inverse passes of looks 0
and 2, then those of looks 1 and 3. With two butterflies a forward pass takes
64 cycles and an inverse pass 32 cycles. Every pass waits for the last write
of the previous one, and the bank-read-to-write-back latency is at most 9
cycles, including the one-cycle exponent update.

The following table gives the cycles per range bin at a latency of 9.

==============================================  ===============  ===============
Work                                            2 butterflies    1 butterfly
==============================================  ===============  ===============
256-point FFT, 1,024 butterflies                512              1,024
Four 64-point inverse FFTs, 768 butterflies     384              768
Passes x latency                                20 x 9 = 180     20 x 9 = 180
Total                                           1,076            1,972
==============================================  ===============  ===============

The specification's limit is 2,100 cycles per range bin. With one butterfly
the lanes share it on alternate cycles, so the pass count stays 20. The
totals hold between range bins of one tile, measured between the first
samples of consecutive range bins with ``out_ready`` high throughout. The
first range bin of a tile takes one cycle more, and the first range bin of
a burst five more.

8.2 Bank plan
-------------

The eight 64x64 banks form set S (burst spectrum) and set L (look data), each
of two pairs. A pass reads two words from one pair and writes two words to
the other pair in every cycle, so no single-port bank is read and written in
the same cycle. Within a pair the bank is the parity of the word address, so
that the two words of every butterfly lie in different banks. The last
forward pass writes spectrum word f to the bank given by bit 0 XOR bit 5 of f,
so that the window pass reads bins f and f + 32 from different banks for any
centroid. Looks 0 and 2 use one half of each set-L bank and looks 1 and 3 the
other half.

8.3 Look drain
--------------

The look buffer drains the four finished looks of a range bin from set L into
one of the two 256x32 output macros, one sample per cycle, whenever that macro
is free. The two macros are filled in turn. A macro is free once the last
sample of the range bin that it held has been presented on ``out_data``, and
the finished looks start to drain as soon as the macro that they fill is free,
even while the other macro is held by ``out_ready``. The drain overlaps the
next range bin's forward FFT, which uses only set S. A range bin's window pass
starts only after all four looks of the previous range bin have left set L,
because every inverse pass uses all four set-L banks in every cycle. The other
output macro feeds the output stream at the same time, with samples read ahead
so that the stream can run at one sample per cycle.

8.4 Busy status
---------------

STATUS.BUSY is set while the block holds work that memory BIST entry would
destroy (section 10). It is the OR of five registers. The register file's
read data register (``u_registers.read_data``) loads it at the edge at which
the core takes a read of STATUS, so a read returns the five registers as
they stood before that edge. The registers are given in the following table
with the edges at which each is set and cleared. E0 is the edge at which the
last word of the last inverse pass of a tile's range bin 7 is written, and
E1 is the edge after E0.

=================  ================================  ===========================  ===========================
Work held          Register                          Set at                       Cleared at
=================  ================================  ===========================  ===========================
Complete tile in   ``u_corner_turn.waiting[1:0]``,   The edge after the tile's    The edge after the engine
the corner turn    one bit for each tile buffer      last sample is accepted      takes the tile
Tile in the        ``u_engine.state`` not IDLE       The edge at which the        E0
engine                                               engine takes a waiting
                                                     tile
Finished looks in  ``u_engine.looks_valid``          The edge at which the last   The 260th edge after the
set L                                                word of a range bin's last   drain of the looks starts
                                                     inverse pass is written,
                                                     E0 for range bin 7
Looks in an        ``u_look_buffer.busy[1:0]``,      The edge at which the        The edge at which the last
output macro       one bit for each output macro     drain into the macro starts  sample of the looks enters
                                                                                  the output register
Sample in the      ``u_look_buffer.out_valid``       The edge at which a sample   The edge of a transfer that
output register                                      enters the output register   no sample follows
=================  ================================  ===========================  ===========================

Each register in the table is set at or before the edge at which the one
above it is cleared for the same work. The engine takes a waiting tile one
edge before the corner turn clears it, and its state covers range bins 0 to
6. At E0 the engine returns to IDLE and sets ``looks_valid`` for range bin 7.
``looks_valid`` stays set until the 260th edge after the drain of those looks
starts, and the drain sets its macro's busy bit at its first edge, which is
E1 when that macro is free. The busy bit is cleared at the edge at which the
last sample of the looks enters the output register, and ``out_valid`` is
set from that edge until the sample is transferred. The five registers are
therefore never all low from the edge after a tile's last sample is accepted
up to the last transfer of its looks. A read taken at E0, at E1 or at the
edge of the last transfer returns BUSY at 1, and a read taken at the edge
after the last transfer returns 0 when the block holds no other work.

In revision 1, BUSY is the engine's state alone. It is cleared at E0, so a
read taken at E1 returns 0 while the 256 samples of range bin 7's looks are
still in set L.

A partly filled tile in the corner turn is not counted, because it waits for
samples that a clear CTRL.ENABLE has stopped, and BIST entry discards it. The
input can still accept a sample at the edge after the write that clears
ENABLE takes effect, and a tile that this sample completes is counted from
the edge after that. A read taken at the third edge after the write takes
effect or later therefore counts every complete tile, and so does every read
issued after the write's response. Once such a read has returned 0, BUSY
stays 0 while ENABLE is clear, because the corner turn takes no sample and
every other register in the table is set only from work that the one above
it holds.

9 Clocks, Resets and Modes
==========================

9.1 Clocks
----------

The block has two clocks, which the following table lists.

===============  ==================  ==================  ==================  =================
Clock            Functional, BIST    Functional, BIST    Scan shift          Source
                 125 MHz grade       115 MHz grade
===============  ==================  ==================  ==================  =================
``clk``          8.0 ns              8.695 ns            40 ns               chip clock unit
``s_axi_aclk``   16.0 ns             17.39 ns            40 ns               ``clk`` / 2
===============  ==================  ==================  ==================  =================

The chip's clock unit divides ``s_axi_aclk`` from ``clk``, and the two rising
edges are aligned at the ports. Paths between the two clocks are timed as
synchronous paths, with 0.15 ns of hold margin beyond the uncertainty for the
divider's phase. No synchronizer is used between them.

9.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``s_axi_aresetn`` for ``s_axi_aclk``. Each is asserted asynchronously and
released through a two-stage reset synchronizer in its own domain. The core
reset also reaches the AXI domain through synchronizers of its own, and the
AXI reset reaches no register of the core domain.

A core reset alone clears the corner turn, the exponent store's tile state,
the engine, the queue, the look buffer and the registers, and drops
``in_ready`` and ``out_valid``. Its copy in the AXI domain clears the AXI
ready registers, the request toggles with their addresses and data, and the
core status. Five more copies, the port flags, stand one at each of the
pins ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``in_ready``
and ``out_valid``, in the pin's clock domain. Each of these outputs is the
AND of its register and its flag, so they drop at once. Every copy of a
domain releases on the same edge, two edges after the release of ``rst_n``,
and the registers behind the flags rise later, so the flags change no cycle
that the ports show. A transaction that was accepted before the reset and
not yet answered is answered with SLVERR, and no new transaction is
accepted until the core reset has been released in both domains.

An AXI reset alone ends any AXI transaction in progress without a response,
and clears the AXI interface's pin, ready, pending and response registers.
The request toggles, addresses and data that the core reads take the core
reset alone, so a core edge sees no change from an AXI reset. A request
whose handshake came before the reset is taken by the core at the next
``clk`` edge, whole, and takes effect. Processing, the queue and the
register contents are otherwise untouched. Every AXI request is taken by
the core exactly once.

The chip must assert either reset alone only right after a rising edge of
``s_axi_aclk``, and the release of each is synchronized. ``rst_n`` must be
asserted within 1.5 ns of that edge, so that the stream ports drop before the
next rising edge of ``clk``. Its paths through the port flags' clear pins to
``in_ready`` and ``out_valid`` are timed from that assertion against the
stream output budgets at that edge, 8.0 - 1.5 - 3.5 - 0.26 = 2.74 ns and
8.0 - 1.5 - 4.3 - 0.26 = 1.94 ns at 125 MHz, and its paths through the clear
of the look output registers to ``out_data`` and ``out_tag`` against the edge
after it. The AXI ready outputs fall within the AXI output budget of the same
period from an assertion as late as 5.5 ns, 16.0 - 5.5 - 9.5 - 0.26 = 0.74 ns
at 62.5 MHz. The clear of the AXI registers through the core reset's copy
must reach the AXI registers that they feed by the next AXI edge.

9.3 Modes
---------

The four modes are set by test pins, as the following table shows.

=========  ===========================================  =====================
Mode       Test pins                                    Clocks
=========  ===========================================  =====================
func       test_mode = 0, scan_en = 0, mbist_en = 0     125 and 62.5 MHz
shift      test_mode = 1, scan_en = 1                   both 25 MHz
capture    test_mode = 1, scan_en = 0, mbist_en = 0     both 25 MHz
bist       test_mode = 0, scan_en = 0, mbist_en = 1     125 and 62.5 MHz
=========  ===========================================  =====================

In shift and capture the tester drives both clocks with one period of 40 ns
and pulses them from the same edge, so that a capture path between ``clk``
and ``s_axi_aclk`` is launched by one pulse and captured by the next, and
every port changes within 25% of the period after that edge. Capture is the
cycle of a scan test in which the flip-flops take their functional data. The
reset synchronizers stay bypassed, since they follow ``test_mode``, and every
clock gate follows its functional enable.

Scan is full, with 16 chains. Chain 15 holds the AXI domain's registers and
chains 0 to 14 the core domain's. The reset synchronizers are bypassed while
``test_mode`` is set. Every clock gate's test enable is ``scan_en``, so the
gates are open in shift and functional in capture, where the capture mode
times their enable paths and a stuck enable can be observed.

10 Memory BIST
==============

``mbist_en`` passes through a two-stage synchronizer, and the controller
acts on a register after it, one edge later. While that register is set,
the corner turn, engine, look buffer and queue are held in reset, with
``in_ready`` and ``out_valid`` low, every functional macro enable low and
the AXI interface refusing transfers as in a core reset. The AXI ready
registers load only while the synchronizer's output is clear, so the AXI
ready outputs are low at every edge of the hold. ``in_ready`` and
``out_valid`` load the hold at the edge at which it begins. The hold begins
one cycle before A_BIST_EN rises and ends one cycle after it falls, and the
controller makes no access in the cycle next to either change. Leaving BIST
acts as a core reset, so the registers return to their reset values.
Interface section 6 gives the edges at the ports.

BIST entry discards every tile and look that the block holds, and a look
that is leaving on the output stream is cut short. To keep that work,
software clears CTRL.ENABLE and waits until a read of STATUS returns BUSY at
0 before it raises ``mbist_en`` (section 8.4).

The controller runs a March C- test on all 14 macros at once, with an all-0
and an all-1 background: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), up (r0), over 512 addresses. The smaller macros take part
only at the addresses they have. The test takes 10 x 512 = 5,120 accesses.
``mbist_done`` rises when the test ends and stays high while ``mbist_en`` is
high. ``mbist_fail`` is set on the first miscompare and stays set until
``mbist_en`` falls.

11 Power Stress
===============

CTRL.STRESS turns off operand isolation. The window multiplier then takes
live operands in every cycle, and the engine keeps reading its pass's own
source pair while it waits out the pass latency. Results outside a scheduled
pass are discarded, so the output data are the same with the bit set or
clear. The IR-drop load is the sustained workload run of the testbench with
this bit set.

11.1 Static drop at the IR load
-------------------------------

The static drop at the IR load is computed by the power and ir checks of the
sign-off command on the final layout, with the supply entering only at the
five TopMetal2 taps of each rail. It is signed off at the slow corner
(slow_1p08V_125C), where the targets of this specification are stated, with
a limit of 2% of 1.08 V, 21.6 mV, on each rail. The macro loads are taken
from that corner's Liberty. A run with the same workload at the typical
corner (typ_1p20V_25C), with the macro loads of the typical Liberty, is
given beside it for comparison only.

The following table gives the current through each tap and the worst drop on
each rail for the layout of release 1.6.1, run 54. The slow figures come
from the full sign-off run of run 54 with ``--record``, and the typical
figures from a run of the power and ir checks alone on the same layout,
read by ``make ir-report`` and ``make ir-typical``.

====================  ==================  ==================  ==========  ==========
Tap or figure         VDD, slow           VSS, slow           VDD, typ    VSS, typ
                      (sign-off)          (sign-off)
====================  ==================  ==================  ==========  ==========
B1                    19.01 mA            20.78 mA            20.52 mA    22.45 mA
B2                    27.23 mA            29.13 mA            29.26 mA    31.35 mA
B3                    31.39 mA            34.02 mA            33.73 mA    36.61 mA
L1                    20.46 mA            18.50 mA            22.23 mA    20.13 mA
L2                    35.71 mA            31.37 mA            39.61 mA    34.80 mA
All five taps         133.80 mA           133.80 mA           145.35 mA   145.34 mA
Load                  144.51 mW           144.51 mW           174.42 mW   174.42 mW
Worst drop            10.09 mV            10.34 mV            10.82 mV    11.38 mV
Share of the supply   0.934%              0.957%              0.901%      0.949%
====================  ==================  ==================  ==========  ==========

The macros draw about a fifth less energy an access at 1.08 V, so the slow
load is the smaller. At slow the worst drop on both rails lies at the bank
macro ``u_bank_s3`` at the top of the bank column, the macro furthest from
the bottom taps, and at typical on VSS at the corner-turn macro
``u_corner_turn.g_tile[3]`` at the top of the left edge. Tap L2 carries the
largest current on VDD, about 27% of it, because it is the nearest tap to
the arm and its four corner-turn macros. The sign-off drop leaves 11.3 mV
of the limit on VSS, the worse rail.

The drop maps below give the worst drop in each 8 um square of the die, on VDD
and then on VSS at the sign-off corner. The colour runs from dark blue at 0 to
yellow at 24 mV, as the bar at the right shows with a mark every 4 mV. Grey
squares hold no cell pin of the rail. They are the macros, whose supply pins
show as single points, and the notch. The white squares are the taps.

.. image:: ../runs/img/ir_vdd_54.png
   :width: 300

.. image:: ../runs/img/ir_vss_54.png
   :width: 300

12 Clock Gating
===============

The core domain gates the clocks of its wide data and field registers. Every
gate is an instance of the wrapper ``clock_gate``, a latch-based gate cell
(sg13g2_slgcp_1) with a test enable, and synthesis inserts no gate of its
own. A gate takes the place of a load enable. Its enable is the OR of every
load condition of every register under it, and those registers take their
next value at every edge of the gated clock, so no hold multiplexer is left
in front of them. Where a register loads under several conditions, its next
value selects between their data. A group of fewer than eight flip-flops
keeps the free clock and its multiplexer, since a gate would save nothing
there. The AXI domain has no gate.

A pipeline data register has no load enable. Its gate opens in the cycles in
which the valid that travels with its data is set, which are the only cycles
whose value a later stage reads. The input sample register loads with a
transfer at the pins, each register of the engine's pipeline loads with the
valid bit of the operation that its step holds, and the memory test
controller's address, data and compare registers load in every state but
OFF. The gating changes nothing that the ports show, and no register value
that is read differs from that of the ungated design.

A gate whose registers have an asynchronous reset is also open while that
reset is asserted. This has no effect in the circuit. It lets the registers
take their reset value in a simulation that holds the reset low from time
zero, where no reset edge occurs.

CTRL.STRESS also opens every gate of the engine's pipeline in every cycle,
from the pulse shifts to the held result, including the gates of the
butterflies and of the window unit. The IR-drop load of section 11 therefore
keeps every butterfly and the window multiplier clocked and busy. Outside
their own loads these registers are not read. The gates of field registers
do not take STRESS, because those registers must hold their values. The
engine's bank write data do not take it either: they drive the data pins of
all eight banks, and loaded in every cycle they raised the macros' power
under the IR load by 13.7% at typical and 28.4% at slow over the ungated
design (run record Power of Release 1.6 against Release 1.5, section 4), a
load that the function never draws. They load with a write, as without
gating.

12.1 Gates
----------

The following table lists every gate of the core domain, the registers
under it and its enable. Instance names are given from the top level, and
``u_butterfly`` stands for ``u_engine.g_butterfly[l].u_butterfly`` of lane l.
The flip-flop counts are those of the synthesis at one butterfly, which
removes the seven low bits of the engine's ``centroid`` that the look start
does not use, and multiplier bits that no result depends on (4 in the
butterfly's products, 2 in its rounded sums and 18 in the window unit's
partial products). Step k of the engine's pipeline is the step of
``operation[k]``.

==============================================  ==================================  =====  ======================================
Gate                                            Registers                           FFs    Enable
==============================================  ==================================  =====  ======================================
``u_corner_turn.u_gate_data``                   ``data_q``                          40     ``in_valid`` and ``in_ready``, a
                                                                                           transfer at the pins
``u_corner_turn.u_gate_write``                  ``write_address``, ``write_data``,  58     ``store``, an accepted sample of a
                                                ``write_upper``, the exponent              tile
                                                store's write fields
``u_corner_turn.u_gate_burst``                  ``last_index``, ``burst``,          24     ``marker``, an accepted marker
                                                ``bursts``
``u_corner_turn.g_info[b].u_gate_info``         Burst, index and last flag of the   17     ``complete`` and ``fill`` = b
                                                tile in buffer b, for b = 0, 1
``u_exponents.g_buffer[b].g_group[g].u_gate``   Exponents of pulse group g of       112    ``write_enable``, buffer b, pulse
                                                buffer b, for b = 0, 1 and                 group g
                                                g = 0 to 15
``u_engine.u_gate_tile``                        ``tile_*_held``, the fields of the  25     IDLE and ``tile_valid``
                                                tile taken
``u_engine.u_gate_entry``                       ``entry_burst``, ``centroid``,      33     ``queue_granted``
                                                ``azimuth``
``u_engine.u_gate_tile_read``                   ``tile_rd_buffer``,                 17     ``read_issue`` in pass 0
                                                ``tile_rd_addr``,
                                                ``exp_rd_buffer``, ``exp_rd_word``
``u_engine.u_gate_pulse_shift``                 ``pulse_shift``                     16     A valid operation at step 2 of
                                                                                           pass 0, or STRESS
``u_engine.u_gate_shift``                       ``shifted``, ``shifted_round``      66     A valid operation at step 3, or
                                                                                           STRESS
``u_engine.u_gate_round``                       ``aligned``,                        108    A valid operation at step 4, or
                                                ``coefficient_real``,                      STRESS
                                                ``coefficient_imag``,
                                                ``coefficient_imag_negated``
``u_butterfly.u_gate_product``                  ``partial_low``, ``partial_high``,  210    A valid operation at step 5, or
                                                ``first_delayed``                          STRESS
``u_butterfly.u_gate_rounded``                  ``rounded``, ``first_aligned``      62     A valid operation at step 6, or
                                                                                           STRESS
``u_butterfly.u_gate_result``                   ``sum``, ``difference``             64     A valid operation at step 7, or
                                                                                           STRESS
``u_engine.u_gate_write``                       ``write_even``, ``write_odd``       128    ``format_valid``, a write
``u_engine.g_one_lane.u_gate_held_result``      ``held_result``                     64     A valid operation of lane 0 at
                                                                                           step 8, or STRESS
``u_engine.u_gate_looks_first``                 ``exponent_first``, the exponents   16     ``pass_done`` in pass 13, first half
                                                of looks 0 and 2
``u_engine.u_gate_looks_second``                ``exponent_second``,                53     ``pass_done`` in pass 13, second half
                                                ``looks_burst``,
                                                ``looks_range_bin``,
                                                ``looks_azimuth``, ``looks_last``
``u_engine.u_block_scaler.u_gate_mask``         ``change_mask``                     30     ``update`` or ``count_enable``
``u_engine.u_block_scaler.u_gate_exponent``     ``exponent``                        16     ``load`` or ``update``
``u_engine.u_block_scaler.u_gate_shift``        ``shift``                           10     ``update`` and not ``load``
``u_engine.u_block_scaler.u_gate_window``       ``window_shift``,                   13     ``update`` with ``update_save``, not
                                                ``window_exponent``                        ``update_restore``, not ``load``
``u_engine.u_window_unit.u_gate_operands``      ``operand_held``, ``weight_held``   45     ``operand_load``, a valid operation
                                                                                           at step 4 of the window pass, or
                                                                                           STRESS
``u_engine.u_window_unit.u_gate_partial``       ``partial_low``, ``partial_high``   74     ``partial_load``, the same at step 5
``u_engine.u_window_unit.u_gate_product``       ``product``                         32     ``product_load``, the same at step 6
``u_look_buffer.u_gate_drain``                  ``drain_burst``, ``drain_last``     9      ``drain_start``
``u_look_buffer.g_tags[m].u_gate_tags``         Exponents, sequence number, range   58     ``drain_start`` into macro m
                                                bin and azimuth of macro m, for
                                                m = 0, 1
``u_look_buffer.g_skid[i].u_gate_skid``         Skid buffer entry i, for i = 0      37     ``push_arrival`` into entry i
                                                to 3
``u_look_buffer.u_gate_output``                 ``out_data``, ``out_tag``           72     ``load`` with ``have_item``
``u_queue.g_entry[i].u_gate_entry``             Queue entry i, for i = 0 to 3       32     ``push`` into entry i
``u_registers.u_gate_read_data``                ``read_data``                       32     ``read_take``
``u_registers.u_gate_tiles``                    ``tiles``                           8      A write of TILES
``u_mbist.u_gate_test``                         ``bist_addr``, ``background``,      30     ``state`` other than OFF
                                                ``bist_value``, ``check``, the
                                                three ``*_check``,
                                                ``expect_value``, ``compared``
==============================================  ==================================  =====  ======================================

The counts of the indexed gates are those of each instance. The gates of the
input sample, of the corner turn's and the engine's write data, of the
engine's pipeline, of the butterflies, of the window unit, of the skid
entries and of the exponent store have no reset term, because their
registers have no reset.

The registers under ``u_gate_shift`` are loaded together, so that the
rounding flag in ``shifted_round`` always belongs to the word in
``shifted``. With a single butterfly the two lanes of an operation pass each
step in consecutive cycles, and ``held_result`` keeps lane 0's result for the
write of lane 1. The memory test controller clears its address, data and
compare registers in LEAVE and EXIT, so they enter OFF at 0, except
``expect_value``, which may keep a 1 from the last read. The macro wrappers
read it only with a compare strobe, which is 0 outside the test.

12.2 Registers on the free clock
--------------------------------

Every handshake, state, pointer and one-cycle pulse register stays on the
free clock. Among them are the corner turn's ``valid_q``, ``ready_q``,
``in_ready``, buffer state, ``write_enable``, ``exp_write_enable`` and
``framing_fault``, the engine's ``operation`` pipeline and bank enables, the
AXI port's pin and ready registers and ``core_up``, the sticky STATUS bits,
the memory test controller's state, counters, macro enables, ``func_release``,
``mbist_done`` and ``mbist_fail``, the synchronizer of ``mbist_en`` and the
register after it, and the port flags.

A one-cycle strobe such as ``write_enable`` must fall in the cycle after its
event whether or not another event follows. Under a gate that only an offered
sample opens, it would stay set after the last sample of a tile when no
further input arrives. The sticky STATUS bits are set by one-cycle fault
pulses while the AXI port may be idle. ``core_up`` and the AXI pin registers
follow the core while the port is idle, and ``func_release`` is set only in
state OFF after a core reset, when no load condition of the controller
holds.

The macros and the registers that capture their outputs also stay on the
free clock: the engine's ``bank_capture`` and ``tile_capture``, the look
buffer's ``capture`` and the ``bist_miss`` registers of the macro wrappers.
Each capture register ends a macro read, which has 0.57 ns left for wire,
logic and clock skew (the floorplan description, section 6.1). A gate in the
register's clock branch would shorten the clock path that it shares with its
macro, and the derates on the longer unshared part would take from that
margin. The look drain reads through ``bank_capture`` in every cycle of a
drain, also while the engine is idle.

The exponent store's read registers (28 flip-flops) also stay on the free
clock and load in every cycle. Their read address changes only with a tile
read of pass 0.

12.3 Synthesis figures
----------------------

The following tables compare the synthesis of the gated RTL by ``make
synth`` with the synthesis of release 1.4 and with a synthesis of the
revision 2 RTL without the new gates, all three at one butterfly with the
functional constraints of the 125 MHz grade. A flip-flop with a hold
multiplexer is one that synthesis maps with a load enable. The counts by
unit follow the instance names, and the engine's include the block scaler,
the butterfly and the window unit. Release 1.4 and the ungated revision 2
have the same flip-flop counts.

==========================  =====  =======  =======  =======================
Unit                        Gates  Gated    Free     Flip-flops with a hold
                                   FFs      FFs      multiplexer, before and
                                                     after
==========================  =====  =======  =======  =======================
``u_corner_turn``           5      156      70       129, 13
``u_exponents``             32     3,584    42       3,598, 3,598
``u_engine``                20     1,082    825      519, 69
``u_look_buffer``           8      345      239      376, 31
``u_queue``                 4      128      16       140, 12
``u_registers``             2      40       9        48, 8
``u_axi``                   0      0        97       90, 90
``u_mbist``                 1      30       25       19, 19
Bank wrappers               0      0        64       0, 0
Reset synchronizers, flags  0      0        16       0, 0
Total                       72     5,365    1,403    4,919, 3,840
==========================  =====  =======  =======  =======================

The table gives the synthesis of release 1.6. The RTL since release 1.6.1
has three more flip-flops on the free clock, 18 in the reset synchronizers
and flags and 26 in ``u_mbist``: the two port flags of ``in_ready`` and
``out_valid`` and the memory test's request register, less the core-domain
synchronizer of the AXI reset. The gates are unchanged.

Before gating, 3,184 flip-flops ran on the free clock. The 40 new gates took
1,781 of them. The 1,079 that had a load enable each lost their hold
multiplexer. The other 702 loaded in every cycle and now load only with
their valid, or outside OFF in the memory test controller. Of the 825
flip-flops that the engine keeps on the free clock, 640 are
``bank_capture`` and ``tile_capture``. The synthesis maps hold multiplexers into AND-OR cells rather than multiplexer
cells, and its count of sg13g2_mux2_1 cells fell from 5 to 4. The cell
counts and areas are given in the following table.

=======================  ===========  ==================  ===========
Figure                   Release 1.4  Revision 2 without  Revision 2,
                                      the new gates       gated
=======================  ===========  ==================  ===========
Cells                    31,811       31,857              29,636
Flip-flops               6,768        6,768               6,768
Clock gates              32           32                  72
Cell area, um2           1,681,936    1,683,206           1,664,340
Standard-cell area, um2  578,637      579,906             561,040
=======================  ===========  ==================  ===========

Against release 1.4 the gated RTL has 2,175 fewer cells and 17,596 um2 less
cell area, 3.0% of the standard-cell area. Against the ungated revision 2 it
saves 2,221 cells and 18,866 um2, 3.3%.

13 Targets
==========

The specification's targets are listed in the following table. Timing is
signed off at slow, 1.08 V, 125 C with 5% OCV, and hold also at fast,
1.32 V, -40 C.

=====================================  =======================================
Target                                 Value
=====================================  =======================================
Core clock                             125 MHz (115 MHz grade: 115 MHz),
                                       setup uncertainty 0.26 ns
AXI4-Lite clock                        62.5 MHz (57.5 MHz), hold uncertainty
                                       0.05 ns
Input stream port delay                3.5 ns in and out
Look output port delay                 4.3 ns in and out
AXI4-Lite port delay                   9.5 ns in and out
Static IR drop, slow corner            21.6 mV (2% of 1.08 V) on VDD and on
                                       VSS, 24 mV of 1.2 V at typical
Core-clock skew                        0.6 ns at most
Hold buffers                           under 10% of cell area
Cycles per range bin                   2,100 at most; the design takes
                                       1,972, 15.8 us at 125 MHz, one
                                       more for a tile's first range bin
                                       and five more for a burst's
Size                                   about 31,000 cells and 14 macros
Starting utilization                   53%
=====================================  =======================================

14 Freeze
=========

The RTL that implements this specification is frozen at commit 5e4947d,
with the outline and the supply tap positions of the floorplan description.
That commit holds one change against the first freeze at commit 55b70d3:
the queue's fullness is judged after the release of the same edge (section
7), for the design review's finding DR-16. The 125 MHz part of release 1.4
changed the RTL for the findings DR-21 and DR-22 without a change at the
ports. Revision 2 (section 8.4 and the design review, section 6) was made
on the routed layout of release 1.4 with spare cells, from a patch to that
RTL, and the repository's RTL holds it since release 1.6. Release 1.6 adds
the clock gates of section 12 in a new layout, with the same function at
the ports and registers. Release 1.6.1 changes the RTL for the design
review's findings DR-23 to DR-26, four faults at the ports. A later change of the RTL needs a reason from a report, a review
or a failing test, and the same review as a change of the architecture.
