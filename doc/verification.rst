.. ============================================================================
.. verification.rst : Matadi-SAS verification plan and bench runs
.. ============================================================================

=====================================
Matadi-SAS Verification
=====================================

1 Approach
==========

The block is checked against a bit-exact Python model at the level of
transactions. The model takes the accepted input samples in order, the
register writes between them and the queue entries, and gives the output
stream of samples and tags, the framing faults, the look exponents that
exceed 127 and the queue releases. It also judges a push that meets the
queue's edge, from the count queued and the releases at its edge, by the rule
of the specification's section 7 (``queue_push``), and gives its response and
the QUEUE_COUNT and STATUS.OVERFLOW that follow. It does not model cycles.
The testbench owns all timing: it drives the ports, applies resets, BIST and
backpressure at chosen moments, and compares what leaves the block with the
model's stream and the pushes with the model's judgement.

The model is ``model/matadi_model.py`` and follows the specification's
sections 3 to 7 equation by equation. The vector generator
``model/gen_cases.py`` builds each test's scenario from fixed seeds, runs
the model over it and writes the vectors into ``tests/cases``. The bench is
``tb/matadi_tb.sv``, with the top ``matadi_tb`` and the block instantiated
once as ``dut``. It reads the vectors with ``$readmemh``, selects the first
test of a run with ``+test=NAME`` and a second test with ``+then=NAME``
(section 5).

2 Reference Model
=================

2.1 Checks of the model
-----------------------

``tests/test_model.py`` checks the model in two ways. The forward transform
and the looks are compared with NumPy's float FFT, and the arithmetic rules
are checked on small cases worked by hand.

The float comparison uses a relative rms error bound of 2^-8. Each stage of
the transform rounds every component once or twice by at most half an LSB,
which adds an rms error of about 0.41 LSB. After alignment the block peak
lies between 4,096 and 8,192 LSB and random full-scale data keep an rms
above 1,000 LSB, so the 14 stages of a look (8 forward, the window pass and
5 inverse) add a relative rms error near 1.5e-3. The bound leaves a factor of
2.5 over that estimate, while a wrong twiddle, order or look offset gives an
error of order one. Two tests feed a wrong twiddle sign and a look shifted by
one bin and require the comparison to reject them.

The hand-worked cases cover the rounding shift, including shifts of 16 and
more, the Q14 products, the redundant sign count and headroom, the
alignment with its left shift, right shift and floor at exponent 0, the input
alignment to the tile's largest exponent, the twiddle and window tables and
their symmetries, the centroid bin and look starts, an impulse that gives a
flat spectrum with known exponents, small data that hold the exponent at 0,
and an exponent field that saturates at 127. Framing, queue release counts
and tags are checked on short streams with early markers, long bursts,
bursts without tiles and a TILES value of 0.

The float comparison cannot see a rounding rule that is off by half an LSB,
which the hand-worked cases do see. The suite was run once against a copy of
the model whose rounding shift truncates instead of rounding. Seven tests
failed, the three hand-worked arithmetic tests among them, and the float
comparisons passed as expected.

2.2 Readings of the specification
---------------------------------

Where the specification leaves a point open, the model and the bench take
the readings in the following table. Each is the plainest reading of the
text that is cited.

=====================================  ======================================
Point                                  Reading
=====================================  ======================================
Samples before the first marker        Discarded without a framing fault,
after a core reset                     since section 3.2 discards them and
                                       section 3.3 names only two faults.
Marker on a tile boundary before the   An early marker. The burst closes at
tile count                             that boundary and STATUS.FRAMING is
                                       set.
QUEUE read after a refused push        Returns the last accepted entry. A
                                       refused push does not count when
                                       entries are matched to bursts.
Write response already presented       Kept with its OKAY until
when a core reset strikes              ``s_axi_bready``, since a valid
                                       response may not be withdrawn.
STATUS.BUSY                            Set while a tile waits for its queue
                                       entry, clear once every output of the
                                       complete tiles has left. Revision 2
                                       also holds it for a complete tile in
                                       the corner turn, never for a partly
                                       filled one.
``mbist_done`` outside BIST            Low whenever no BIST request has
                                       been seen for 200 cycles, and not
                                       high before 5,120 cycles of BIST.
Access offered during BIST             Either OKAY after the exit, with the
                                       write in effect, or SLVERR with no
                                       effect. Both are accepted. A write
                                       that the core takes before the hold
                                       begins is answered as usual, and the
                                       hold then clears its effect with the
                                       registers (the interface description,
                                       section 6).
=====================================  ======================================

3 Vectors
=========

Each test that sends samples has three files in ``tests/cases``, named
after the test. ``bist_port`` sends none and has no files. Every file begins
with a comment line saying that ``python3 model/gen_cases.py`` wrote it. The
generator rewrites all of them with fixed seeds, and ``tests/test_model.py``
regenerates the files of four tests and compares them with the committed
files byte for byte.

The files are described in the following table.

=================  ==========================================================
File               Contents
=================  ==========================================================
``NAME.par.hex``   32-bit words. A header, one 16-word record per segment
                   (input and output offsets and counts, repeat count,
                   queue entries, checkpoints, abort point, CTRL value,
                   judged pushes), the queue entries, the checkpoint
                   records and the judged pushes. A judged push is a push
                   that the bench places at the queue's edge: the count
                   queued and the releases at its edge, and the response,
                   QUEUE_COUNT and OVERFLOW that the model gives for it.
``NAME.in.hex``    Input samples in accepted order. Bits 39:0 are the
                   sample, bit 48 asks for a TILES write of bits 47:40 before
                   the sample. Bit 50 aims that write instead at the ``clk``
                   edge after the acceptance of the marker before it.
``NAME.out.hex``   Expected outputs, the tag in bits 71:40 and the sample in
                   bits 39:0, or for the centroid sweep one tag and one
                   CRC-32 of the 64 samples per look.
=================  ==========================================================

A segment is a scenario that starts from a core reset. A segment that a
reset or BIST cuts short is checked as a prefix of its expected stream. A
checkpoint stops the input at a given sample, waits until every output of
the complete tiles has left, and then checks STATUS (FRAMING and EXPONENT
since the last checkpoint, OVERFLOW, QUEUE_COUNT and BUSY), BURSTS, TILES and
CTRL against the model, and clears the sticky bits by writing ones.

The centroid sweep sends one tile 64 times and compares each look's tag on
every sample and a CRC-32 of its samples, which keeps its vectors to 40 kB.
All other runs compare every sample and tag in full. The folder holds about
3.5 MB.

4 Bench
=======

The bench drives ``clk`` from ``+period_ns`` and ``s_axi_aclk`` at twice
that period, toggled on every rising edge of ``clk`` so that the rising edges
coincide. Every drive lands 1 ns after the edge that decides it. After the
reset at the start of a run, each reset is asserted alone right after a
rising edge of ``s_axi_aclk``, as the specification's section 9.2 requires
of the chip, and released either right after an ``s_axi_aclk`` edge or right
after the ``clk`` edge between two of them.

The specification's section 9.2 requires ``rst_n`` to be asserted within
1.5 ns of the edge. The bench asserts it 1.0 ns after the edge, and 1.5 ns
after it where it aims at the latest assertion: the six resets of
``test=core_reset`` with an access open and the two that cut a push at a
queue release. A core reset that the bench would place later than 1.5 ns
fails the run. The AXI reset is asserted 1.0 to 2.0 ns after the edge, and
5.5 ns after it where it cuts a push at a queue release in
``test=axi_reset``. Both times lie within the AXI input budget of 9.5 ns
(the integration description, section 7) and before the next ``clk`` edge.

The bench stops after eight failed checks. ``+error_limit=N`` raises that
number, for a run whose failures are all to be listed. The simulator's own
limit on ``$error`` must then be raised too, since it otherwise ends the run
at the first failed check.

The following checks are active in every run. Each prints ``BENCH FAIL``
with the time, cycle and values, raises ``$error`` and ends the run.

* Every transferred sample and tag against the model's stream, and no
  sample beyond it.
* ``out_data`` and ``out_tag`` held and ``out_valid`` kept while
  ``out_ready`` is low, except at a core reset or BIST entry.
* ``in_ready`` and ``out_valid`` low in core reset and in BIST from E + 4,
  and ``out_data`` and ``out_tag`` at 0 in core reset and in BIST from
  E + 5, where E is the first edge at which ``mbist_en`` is high (the
  interface description, section 6). ``in_ready`` low while CTRL.ENABLE is
  clear.
* No address or data handshake on the AXI port in core reset or in BIST
  from E + 4, every response matched to one open transaction, and a
  response neither withdrawn nor changed before its ready.
* Every ``s_axi_*`` output low in AXI reset.
* ``mbist_fail`` low throughout, except in the BIST entries of
  ``test=directed`` that plant a macro fault, and ``mbist_done`` low
  outside BIST.
* A watchdog on each test's cycle count and on every wait for outputs.

5 Runs
======

The bench entry of ``design.json`` lists twelve runs, which hold fourteen
tests. The plusarg ``+test=NAME`` selects a run's first test, and two runs
select a second test with ``+then=NAME``. The second test starts once the
first has ended, from a core reset asserted 1 ns after an ``s_axi_aclk``
edge and released six edges later. The registers must then read their reset
values. The test loads its own vectors and starts from the bench state of a
new run, with its own watchdog, and its failures carry its name. The
sign-off names each run after its plusargs, as the following table gives
for the two runs with two tests.

====================================  ====================================
Run                                   Tests
====================================  ====================================
``test=long_burst,then=last_sample``  ``long_burst``, then ``last_sample``
``test=bist,then=bist_port``          ``bist``, then ``bist_port``
====================================  ====================================

The other ten runs are named ``test=NAME`` after their one test. In this
document ``test=NAME`` names the test NAME. The following table gives what
each test checks, the specification's sections and the findings of the
Matadi-SAS Design Review that it covers.

.. list-table::
   :header-rows: 1
   :widths: 16 50 16 10

   * - Test
     - Checks
     - Sections
     - Finding
   * - ``test=smoke``
     - One burst of one tile, compared sample by sample.
     - 3, 4, 5, 6
     -
   * - ``test=workload``
     - Three bursts of two tiles back to back with full-scale random data,
       CTRL.STRESS set and free input and output. Prints ``FIGURE
       cycles_per_bin``, the mean interval between the first look-0
       samples of successive range bins over the middle two thirds of the
       run.
     - 8.1, 11
     - DR-3
   * - ``test=ready_toggle``
     - ``out_ready``, ``s_axi_bready`` and ``s_axi_rready`` random in every
       cycle, random input gaps, and random register traffic: reads of
       ID and CTRL, CTRL writes toggling STRESS, writes to read-only
       registers, unmapped and unaligned reads and writes with SLVERR, and a
       write and a read of CTRL offered together, which must be taken at
       the same edge. CTRL.ENABLE is cleared for 600 cycles in mid-burst, and
       ``in_ready`` must be low from the second edge after the write takes
       effect. In the run of section 6, 1,291 write and 1,061 read responses
       were each matched once.
     - 2.2, 3, 4 and 5 of the interface description
     - DR-1
   * - ``test=backpressure``
     - Four bursts with their own centroids and azimuth starts. ``out_ready``
       is held low across the boundary of bursts 0 and 1 for 3.3
       range-bin periods (at least 3,500 cycles), then for 1.2 to 3.8
       periods in nine steps, so that the release falls before, at and
       after the point where set L fills and the next window pass waits.
       After each release the next range bin, drained into the other
       output macro during the hold, must follow the held one with at most
       one idle cycle.
     - 6, 7, 8.3
     - DR-2, DR-12
   * - ``test=centroid_sweep``
     - 64 one-tile bursts whose centroid bins are 69 n mod 256, covering
       all 64 values of the bin modulo 64 and 64 distinct bins.
     - 5.1, 8.2
     - DR-3
   * - ``test=long_burst``
     - One burst of 17 tiles with a TILES value of 17 and a marker on its
       first sample only, so that the tile count passes 16 and the range-bin
       field reaches 135. Each look is compared by tag and CRC-32.
     - 3.1, 6
     -
   * - ``test=core_reset``
     - Six core resets in mid-traffic, asserted 1.5 ns after an
       ``s_axi_aclk`` edge, with a write or a read offered and not taken,
       taken and not answered (SLVERR required), or answered and held,
       released at both clock phases. An access is offered in the first
       cycle after each release, the registers are read at their reset
       values. Two segments then aim a fifth push at the release of
       burst 0 on a full queue, with the core reset asserted 1.5 ns after
       the ``s_axi_aclk`` edge before the push edge (SLVERR required) or
       after the one that follows it (OKAY required, kept while
       ``s_axi_bready`` is held low across the reset), and the registers
       must read their reset values after the release. A final segment of
       two bursts is compared with the model.
     - 7, 9.2, 6 of the interface description
     - DR-4, DR-6, DR-13, DR-16, DR-26
   * - ``test=axi_reset``
     - Four AXI resets during a stream of four bursts, each with a write and
       a read in two different phases, released at both clock phases. A
       write and a read are offered in the first cycle after each release.
       A push whose handshake came before the reset must be taken by the
       core, every push is counted exactly once by QUEUE_COUNT and the
       QUEUE read-back, CTRL and TILES keep their values, and the stream is
       compared throughout. Then entry 4 is aimed at the release of burst 0
       on the full queue, with the AXI reset asserted 5.5 ns after the
       ``s_axi_aclk`` edge that follows the push edge. No response may
       come, and QUEUE_COUNT must read 4, OVERFLOW clear and QUEUE entry 4.
       After the release of burst 1 entry 5 fills the queue again, and a
       push is aimed at the release of burst 2 with the AXI reset after the
       edge before the push edge, which is the edge of its handshake. No
       response may come, and the push must take effect with the release,
       so QUEUE_COUNT must read 4, OVERFLOW clear and QUEUE the pushed
       entry. Both releases are checked at the push edge from the stream.
     - 7, 9.2
     - DR-5, DR-14, DR-16, DR-25
   * - ``test=framing``
     - A core reset in mid-burst after junk samples before the marker, then
       a TILES write in mid-burst, an early marker inside a tile, a long
       burst with 300 unmarked samples, a burst without a complete tile, a
       TILES value of 0 closed early on a tile boundary, and a normal burst.
       FRAMING, QUEUE_COUNT, BURSTS and TILES are checked at seven
       checkpoints and every tag is compared. At the end, ten early markers
       are stepped one cycle at a time across a STATUS write that clears
       FRAMING. FRAMING is checked against the edges of the two, and one
       marker is recorded at the edge of the clear.
     - 3.1, 3.2, 3.3, 7
     - DR-6, DR-11
   * - ``test=bist``
     - Five BIST entries. The first comes in mid-traffic with input
       offered and output ready. ``in_ready`` and ``out_valid`` stay low
       from E + 4, ``out_data`` and ``out_tag`` read 0 from E + 5, a write
       and a read offered during BIST are not taken, ``mbist_done`` rises
       exactly at the 5,131st edge with ``mbist_fail`` low, and after the
       exit the registers hold their reset values and a new burst matches
       the model. The second comes while a look is held by ``out_ready``
       and the engine works on the burst's last tile, and ``out_valid``
       must still be high at E + 3. A core reset strikes 2,000 cycles into
       the test, and ``mbist_done`` must rise exactly two edges later than
       from ``mbist_en``. The third is left in the middle of march element
       4, after which the burst runs again in full and matches the model.
       The fourth and fifth come at a fifth push aimed at the release of
       burst 0 on a full queue. ``mbist_en`` raised after the ``clk`` edge
       four edges before the push edge puts the push's handshake at E + 2,
       which must give OKAY, and raised after the ``s_axi_aclk`` edge five
       edges before, at E + 3, which must give SLVERR. In both the
       registers must hold their reset values after the exit.
     - 7, 10, 6 of the interface description
     - DR-7, DR-15, DR-20, DR-24
   * - ``test=exponent_queue``
     - Four pushes fill the queue, the last with a read of QUEUE taken at
       the same edge. A fifth gets SLVERR and sets STATUS.OVERFLOW without
       changing QUEUE or the count, again beside a read of QUEUE, and the
       clear of OVERFLOW is taken beside a read of STATUS. The entry of
       burst 4 is aimed at the release of burst 0 on the full queue, with a
       read of QUEUE taken beside it: it must be answered OKAY, the read
       must return it, and STATUS must then give QUEUE_COUNT 4 and OVERFLOW
       clear. A further push before the release of burst 1 must get SLVERR
       and set OVERFLOW with QUEUE unchanged, and bursts 1 to 4 must carry
       entries 1 to 4 in their tags. Bursts of full-scale data at exponent
       0 and 127, small data at exponent 0 and random exponents from 0 to
       127 check STATUS.EXPONENT per burst. In the burst at exponent 127,
       started one cycle late, five clears of EXPONENT are aimed two edges
       before, at and after the faults of range bins 1 to 5, two of them at
       the edge of a fault. The sixth burst waits 3,000 cycles for its entry
       with BUSY set and no output, and then completes, and a push aimed at
       its release, with one entry queued, must take effect. The responses
       and STATUS values of the four pushes at the queue's edge are those
       that the model judges.
     - 4.3, 5.3, 7, 5 of the interface description
     - DR-16, DR-18
   * - ``test=directed``
     - Two BIST entries with a macro fault planted in the kit's macro
       models (section 5.1, plusargs ``+macro_fault1`` and
       ``+macro_fault2``): a cell of bank S1 stuck at 0, then an idempotent
       coupling fault in bank L2 that only march element 4 in its stated
       direction finds. ``mbist_fail`` must be seen first exactly at the
       edge of section 5.2, 1,637 and 4,593 edges after the rise of
       ``mbist_en``, and stay high. ``mbist_done`` must still be seen at
       edge 5,132, and both must be seen low at the fifth edge after the
       fall of ``mbist_en``. Then four segments place a push at the edge
       where a burst looks for its entry, a fifth aims a TILES write at the
       edge after a marker, and three more aim a fifth push on a full queue
       one edge before, at and one edge after the edge where a burst takes
       its entry (section 5.3).
     - 3.1, 7, 10, 5 of the interface description
     - DR-16, DR-17
   * - ``test=last_sample``
     - Two segments with TILES at 1 and their entries queued, whose inputs
       go in at every edge. In the first, once 2,047 samples of burst 1
       have been accepted at edge X while the engine holds burst 0's tile,
       the last sample of burst 1 is offered only at X + 2, X + 4 and so on.
       ``in_ready`` must be high at X + 1, the sample must be accepted at
       X + 2, and ``in_ready`` must be low at X + 3 and stay low until it
       rises between the last look passes of burst 0's range bins 6 and 7,
       within the first pass of range bin 7. Software then clears
       CTRL.ENABLE and reads STATUS until BUSY is 0. All 4,096 outputs of
       both bursts must have left before the edge of that read, and no
       output may come after ``mbist_en`` is raised. In the second segment
       the marker of burst 2 stands in the place of burst 1's last sample,
       with the same gaps. It must be accepted at X + 2 and the next sample
       at X + 3, and ``in_ready`` must be low at the edge after burst 2's
       tile is complete. Both segments are compared with the model,
       including FRAMING and BURSTS at a checkpoint.
     - 3.2, 3.3, 3.4, 8.4, 10
     - DR-23
   * - ``test=bist_port``
     - 24 BIST entries with CTRL.ENABLE set, both tile buffers free and no
       samples, while a write of TILES and a read of ID are kept offered,
       each valid held high until its handshake and the next request offered
       right after it. E is an ``s_axi_aclk`` edge in twelve entries and the
       ``clk`` edge between two in the others. The requests start after
       either kind of edge, and ``mbist_en`` rises 8 + 2n edges later, or
       one edge more for the phase of E, for n from 0 to 5, which places E
       at every phase of the request cycle. ``in_ready`` must be high up to
       E + 3 and low from E + 4, the AXI ready outputs must be low at every
       edge after the first ``s_axi_aclk`` edge from E + 2 on up to the edge
       at which ``mbist_en`` is first seen low, and no handshake may come
       in between. A handshake up to E + 2 must be answered as usual and
       one at E + 3 with SLVERR, and the run fails unless a write and a read
       meet each of the two cases. One entry of each phase of E runs until
       ``mbist_done`` is seen at edge 5,132 and requires ``mbist_done`` low
       at the fifth edge after the fall of ``mbist_en``, and the others
       leave after 40 edges. After each exit the requests offered during
       the hold must be answered OKAY with their effect or SLVERR without,
       the registers must hold their reset values apart from the effect of
       such a write, and a new write and read of TILES must succeed.
     - 10, 5.2 and 6 of the interface description
     - DR-15, DR-24

5.1 Macro faults
----------------

The bench, gate-level and mutant checks of the sign-off configuration
simulate the kit's own models of the three macros, in their functional view.
``tb/macro_fault.sv`` binds one instance of its module into every instance of
the kit's single-port core. The module reads the core's port selection (the
test port while ``A_BIST_EN`` is 1) and acts on the core's memory array and
read register. The configuration lists the file with the kit's two model
files of each macro, not with the bench, because its design check refuses a
bench that binds inside the design. With no fault plusarg the module writes
nothing, and the macros behave as the kit's models.

A plusarg ``+macro_fault<N>=<instance>,sa,<word>,<bit>,<value>`` or
``+macro_fault<N>=<instance>,cfid,<aggressor word>,<aggressor bit>,<rise|fall>,<victim word>,<victim bit>,<value>``
plants a fault in one instance, for the N-th BIST entry only: the fault acts
while ``A_BIST_EN`` stays high from the N-th edge at which the macro sees it
rise. One run can so hold several fault scenarios in turn, and no functional
data ever meet a fault. The two kinds act as the following table gives.

=========================  ===================================================
Kind                       Action on the kit's model
=========================  ===================================================
``sa``, stuck cell         Every read of the word, write-through included,
                           returns the value in that bit. The value is written
                           into the read register 1 ps after the read edge,
                           after the model's own update at that edge. The
                           array keeps the written data.
``cfid``, idempotent       A write that makes the aggressor bit rise or fall
coupling fault             writes the value into the victim bit of the array
                           at the same edge.
=========================  ===================================================

The instance is chosen by text: the fault goes to the macro whose
hierarchical name holds the text followed by a dot, for example
``u_bank_s1`` for ``dut.u_bank_s1.u_macro`` in the RTL. In the gate-level
check both netlists are flattened, and the macro's name there,
``dut.u_u_bank_s1.u_macro`` as the runs print it, holds the same text. In
every run of that check each fault was taken by exactly one macro. Every
macro that takes a fault prints its name, and a fault that fits no word or
bit of the macro, or that more than one instance takes, raises an error at
the start of its entry. A name that matches nothing leaves the macros
fault-free, and the run then fails on ``mbist_fail``.

5.2 Derivation of the faults
----------------------------

The specification's section 10 gives the March C- elements over 512
addresses, numbered here from 0: up (w0), up (r0, w1), up (r1, w0), down (r0,
w1), down (r1, w0), up (r0), 5,120 accesses in all. Element e begins at
access 1, 513, 1,537, 2,561, 3,585 and 4,609. In elements 1 to 4 step i
(from 0) reads at access first + 2i and writes at the next. An up element
visits address i at step i, a down element address 511 - i. A macro with
fewer words takes part only at the addresses it has.

The cycle of an access follows from the integration description, section
9.2, with the specification's section 10 and the interface description,
section 6. The 5,131 edges to ``mbist_done`` are two synchronizer stages,
the register after them on which the controller acts, three cycles before
the first access, the 5,120 accesses and five cycles of read, compare and
result registers. Access k thus falls in the cycle after edge k + 6, and a
miscompare in its read data passes the read data, the compare register of
its macro wrapper and the result register, so ``mbist_fail`` rises at edge
k + 9. The bench counts the edge at which it sees an output, as for
``mbist_done`` at 5,132, and so sees it at edge k + 10. Before the register
was added, the run record Scan and Memory BIST on the Final Netlist gave
1,545 edges for a read data bit of a tile macro held at 0, whose first read
of a 1 is access 1,537 (element 2, address 0), which agrees with the k + 8
of that design.

Stuck cell. Word 45, bit 5 of bank S1 stuck at 0 reads 0 in element 1 as
expected, keeps 0 against the write of 1, and fails the read of 1 in element
2 at access 1,537 + 2 x 45 = 1,627. ``mbist_fail`` rises at edge 1,636 and
is seen at 1,637. Bit 5 lies in the group of bits 7:0, the only group whose
compare the mutant of the bank S1 comparator changes (the run record Macro
Faults in BIST, section 1).

Coupling fault. The fault must be one that the stated order finds and the
order with element 4 run upwards does not. Only elements 2 and 4 write 0
over 1 everywhere, element 2 upwards and element 4 downwards, and only
elements 1 and 3 write 1 over 0; element 0 writes 0 over the start content.
For each idempotent (CFid), inversion (CFin) and state (CFst) coupling fault
between an aggressor a and a victim v, the elements give the following.

* A rising aggressor (CFid and CFin with an up transition) is sensitized in
  element 1 or 3, and the reads of elements 1 to 4 find the victim whatever
  the direction of element 4: <up;0> with v < a in element 2, with v > a in
  element 4 in either direction (its reads come before its writes at v);
  <up;1> with v < a in element 3, with v > a in element 1.
* A state fault is found in element 1, 2 or 3 while the aggressor holds its
  state, before element 4.
* A falling aggressor that sets the victim to 1 or inverts it, <down;1> or
  <down;inv>, with v < a is found in element 3, where element 2 has written
  the victim 0 before the aggressor falls, or already in element 1 when the
  start content makes element 0's write of the aggressor a fall. <down;inv>
  with v > a is found in element 2.
* <down;0> with v > a is found in element 2, whose up order reaches the
  victim, still 1, after the aggressor falls.
* <down;0> with v < a: in element 2 the victim is already 0 when the
  aggressor falls, and so it is when element 0 writes the aggressor. In
  element 4 run downwards the victim still holds the 1 of element 3 when the
  aggressor falls, is forced to 0, and element 4 then reads 1 at v: a
  miscompare. With element 4 run upwards the victim has been written 0
  first, the fault changes nothing, and element 5 reads 0. Only element 4
  in its stated direction finds it.
* <down;1> with v > a is also found only with element 4 downwards, but by
  the read of element 5: element 4 writes the victim 0 before the aggressor
  falls and the fault sets it back to 1.

The run uses the first of the two, since it is found inside element 4 and
so its edge depends on the order of element 4's reads: an idempotent
coupling fault in bank L2 where a fall of bit 9 of word 40 (the aggressor,
above) forces bit 50 of word 12 (the victim, below) to 0. Element 4 writes
word 40 at step 471 (access 4,528), and reads word 12 at step 499, access
3,585 + 2 x 499 = 4,583. ``mbist_fail`` rises at edge 4,592 and is seen at
4,593. The bench repeats this derivation for each fault from its plusarg,
with a March C- of its own over the fault's cells, prints the access, the
element and the edge, requires the same access from an all-0 and an all-1
start, and for the second fault requires that the same test with element 4
run upwards finds nothing.

5.3 Requests placed on one edge
-------------------------------

The take of a queue entry shows at the ports only through the output timing,
so the edge at which a burst looks for its entry is made visible by a release.
In segments 0 to 3 of ``test=directed`` burst 0 is a lone marker, closed by
the marker of burst 1 before any tile, and burst 1 has one tile. Burst 0's
entry is released unused when burst 1 first looks for an entry (the
specification's section 7), at edge X, which lies 1,100 edges (``ENTRY_LOOK``)
after the acceptance of the last sample. That figure was read from a
simulation of the RTL and is not stated by any document, so the bench proves
it in every run: a fifth push on a full queue aimed at X - 1 is refused
(segment 0) and one aimed at X is taken (segment 1), which places the release
exactly at X, since a push is judged full after a release at the same edge
and refused at an edge without one. Segment 1 so also checks a push and a
release at one edge on a full queue: OKAY, QUEUE_COUNT 4 and OVERFLOW clear
in the STATUS read after it, QUEUE returning the pushed entry, and burst 1
carrying entry 1 in its tags. After that release burst 1 looks for its
own entry from X + 1. Its entry pushed at X (segment 2) gives the same first
output, 2,245 edges after the last sample, as segments 0 and 1 where it was
queued before, and pushed at X + 1 (segment 3) it delays the burst by
exactly one edge, to 2,246: the burst takes the entry at the next edge. All
four bursts are compared with the model, including the azimuth of the entry
in the tags.

In segments 5 to 7 burst 0 has one tile and four entries are queued, so no
release comes until its last range bin. A fifth push is aimed at X - 1, X
and X + 1, one per segment, where X lies ``ENTRY_LOOK`` after the last
sample as before. Each must be refused with OVERFLOW set, QUEUE_COUNT 4 and
QUEUE unchanged, since the take of an entry releases nothing. Burst 0 finds
its entry at the head at X, one edge earlier than burst 1 of segment 0,
whose head entry goes only with the release at X, so its first output must
come 2,244 edges after the last sample in all three, one edge less than in
segment 0.

In segment 4 the marker of burst 0 is accepted at an edge M chosen so that
a TILES write of 2 can take effect at M + 1, and the bench checks both
edges. Burst 0 sends one tile. Had the write applied to burst 0, the marker
of burst 1 would close it early and set STATUS.FRAMING. A checkpoint after
that marker requires FRAMING clear and TILES at 2, and the marker of burst 2
after one tile of burst 1 must set FRAMING, since burst 1 took the count of
2. The segment's vectors carry the write with bit 50 set, and the model
applies it after the marker.

6 Results
=========

The results below are those of release 1.3, the head, with the kit's macro
models. The design, bench, coverage and mutant checks of the sign-off
configuration were run together (``--only design,bench,coverage,mutants
-j 4``, ``build/mm_after``), and the gate-level check on its own (``--only
gatesim``, ``build/mm_gates``). Both reports list by digest the RTL, the
bench files and ``design.json`` that they read, and these are the files of
commit 583d625, unchanged since. All five checks passed, and the design
check passed its 14 items.

All twelve runs printed ``BENCH PASS`` in the bench check. The following
table gives each run's cycles and the processor seconds that the simulator
printed for it, which add up to the check's figure of 23.2 seconds of
simulation.

=======================  ==========  ========
Run                      Cycles      Seconds
=======================  ==========  ========
``test=smoke``           18,710      0.20
``test=workload``        97,612      1.02
``test=ready_toggle``    67,374      0.74
``test=backpressure``    108,546     1.06
``test=centroid_sweep``  1,012,912   10.06
``test=long_burst``      271,152     2.89
``test=core_reset``      108,962     1.17
``test=axi_reset``       66,052      0.70
``test=framing``         101,704     1.15
``test=bist``            97,088      1.00
``test=exponent_queue``  113,640     1.40
``test=directed``        179,018     1.77
=======================  ==========  ========

The run ``test=workload`` printed ``FIGURE cycles_per_bin 1972``, the
specification's figure for one butterfly, which is the RTL's default. An
earlier state of the RTL with two butterflies gave 1,076 in the same run.
In ``test=directed`` the two faults were planted in ``u_bank_s1`` and
``u_bank_l2`` alone, and ``mbist_fail`` was seen at edges 1,636 and 4,592
with ``mbist_done`` at 5,131. Section 5.2 derived these edges for that RTL,
whose memory test controller acted on the synchronizer's output, one edge
earlier than now. ``tests/test_model.py`` passed its 40 tests at commit
e6c3249, the regenerated vectors among them.

The following table gives the figures of the coverage and mutant checks
against their bars.

==========================  ======================  ======
Check                       Result                  Bar
==========================  ======================  ======
Lines covered               1,121 of 1,125, 99.6%   90%
Branches covered            515 of 520, 99.0%       90%
Mutants, all modules        28 of 30, 93.3%         85%
Mutants, control logic      19 of 20, 95.0%         70%
==========================  ======================  ======

The points not reached are the exits of the memory test controller's entry,
settle and finish states when ``mbist_en`` falls in them, and the default
items of the twiddle and window tables. Six points in constant functions,
or in code that constants switch off, are not counted. The controller's
miscompare path is taken only by the macro faults of ``test=directed``.
Without that run, the eleven runs of the run record Mutant Survivors of the
Bench reached 99.5% of the lines and 98.8% of the branches, on the RTL of
release 1.1.

The mutant check took 610 s. One mutant of each draw was proved equivalent,
and three of control logic (93, 107 and 111) were set aside by the check's
rule, since each changes only a RAM's idle pins, unused reads or order of
words, or scan mode. Five mutants of the two draws survived earlier benches
and are now caught by the checks that were added for them, as the run records
Mutant Survivors of the Bench and Macro Faults in BIST give. They are listed
in the following table.

======  ==========================================  ==========================
Mutant  Change                                      Caught by
======  ==========================================  ==========================
92      Bit 4 of the corner turn's next tile        ``test=long_burst``
        index stuck at 0
18      Reset of the ``mbist_en`` synchronizer      ``test=bist``, exact rise
        lost                                        of ``mbist_done`` after a
                                                    core reset in BIST
23      Fill pointer taken as 0 in the drain        ``test=backpressure``, gap
        condition                                   after each hold
5       March element 4 run upwards                 ``test=directed``, fault 2
11      Compare of bits 7:0 of bank S1 stuck at     ``test=directed``, fault 1
        no miscompare
======  ==========================================  ==========================

Three mutants survive. Mutants 1 (the pass-0 block exponent loaded a cycle
later) and 21 (the lost reset of the engine's ``tile_last_held``) leave
registers that are rewritten or loaded again before any use. The run record
Mutant Survivors of the Bench showed cycle by cycle that they change no
port, on the RTL of release 1.1 and the eleven runs that the bench then
had. Mutant 99 of control logic, the window pass condition of the window
unit's operand load stuck at 1, removes the operand isolation outside
window passes: the operand registers then load on every valid operation,
as they do in every cycle with CTRL.STRESS set. Read in the engine, the
window unit and the butterflies, the load inside a window pass is
unchanged, and the butterflies take the window product only in a window
pass, so the change is one of switching activity, which the bench cannot
see at the ports and may not read inside the design. The sign-off's proof
that would set such a mutant aside did not decide within its time, so it
stays counted as a survivor.

``make mutant-ports`` repeats every bench run with each survivor and
compares a digest of all output ports at every falling clock edge with the
run without a mutant. On release 1.3's RTL, all three survivors gave the
same digests in all 12 runs, and a caught mutant judged as a survivor
failed (run record Port Digests of the Mutant Survivors). That covers the
bench's runs, not all inputs.

The bench was seen to fail on bad vectors. With one I/Q bit of one expected
sample flipped (``test=smoke``), one range-bin field of a tag flipped
(``test=workload``), one look signature changed (``test=centroid_sweep``) and
one checkpoint's FRAMING expectation cleared (``test=framing``), each run
printed ``BENCH FAIL`` at the first difference.

The checks of ``test=directed`` were seen to fail, each once, on the bad
inputs listed in the run record Macro Faults in BIST, section 6: march
element 4 run upwards and the compare of bank S1 tied off in copies of the
RTL, a fault name that matches no macro or all of them, the edge
``ENTRY_LOOK`` one late, and the TILES write aimed one edge before the
marker. The fault module was seen to fail on bad inputs, once each, in a
scratch build with the kit's models. A fault name that matches no macro left
``mbist_fail`` unseen at 1,636, a name that all 14 macros hold raised an
error, and word 64 of a 64-word macro raised an error since the fault does
not fit. The run record Kit Macro Models in BIST gives the lines of these
runs.

The gate-level check (``build/mm_gates``, 483 s) passed all twelve runs on
``build/flow/1_synth.v`` and on the final netlist from
``build/flow/8_final.def``, each from three random starts and from all ones,
24 of 24 items, with the kit's models in both netlists. In all eight runs of
``test=directed`` each fault was taken by one macro and ``mbist_fail`` was
seen at edges 1,636 and 4,592. Because ``test=exponent_queue`` fails on the
queue rule of release 1.1 (section 6.1), its pass on both netlists also
shows that they carry the current rule.

The four-state simulator ran the twelve runs on the RTL, and
``test=directed`` on the synthesized netlist and on the netlist that ``make
bist_netlist`` writes from the final database, with the kit's cell and macro
models and ``tb/macro_fault.sv``, from the scratch file lists of the run
record Kit Macro Models in BIST. All passed, with the faults seen at edges
1,636 and 4,592. The simulator's random ready patterns differ from the bench
check's, so ``test=ready_toggle`` and ``test=framing`` took 67,338 and
101,706 cycles there. The other runs took the cycles of the table above.

The own simulations (``make bist_netlist``, and the scan shift and reset
checks) take their file lists from ``scripts/sim_files.py``, which lists the
kit's models. ``make bist_netlist`` also compiles ``tb/macro_fault.sv``
unchanged, so its fault run plants a stuck cell in the kit's model of tile
macro 2 as the bench does (section 5.1), with
``+macro_fault1=u_corner_turn.g_tile[2].u_tile.u_macro,sa,300,40,0``. No pin
of the netlist is forced. The simulator prints the flat netlist's escaped
macro names as the RTL's hierarchical names, so the fault module finds the
macro by the same text. The check fails a fault run whose log does not name
exactly one macro that took the fault, and a clean run in which any macro
took one. ``make bist_netlist`` was run on the placed database of
``build/base125`` (``build/h2_checks``) and passed both runs.
``mbist_done`` came after 5,130 cycles with ``mbist_fail`` low, and with the
fault ``mbist_fail`` rose after 2,145 cycles, the 1,545 of section 5.2 for
address 0 plus two cycles for each of the 300 addresses before it.
In ``make bist_netlist-bad`` the clean run with a cell of bank L0 stuck at 1
failed on ``mbist_fail`` after 521 cycles, and the fault run without a fault
failed on ``mbist_fail`` staying low.

6.1 Queue Rule of Releases 1.1 and 1.2
--------------------------------------

Release 1.1 (commit fe90b63) judged the queue full before a release at the
same edge, and so refused a push that met a release on a full queue.
Release 1.2 (commit 939fdb2) carried the current rule as a patch of the
release 1.1 sources, and commit 5e4947d took it into them. The patch,
applied to an export of 939fdb2, gives the RTL, model, bench and vectors of
5e4947d apart from comments in ``rtl/burst_queue.sv`` and
``model/matadi_model.py`` (``build/vp_patch``). The design, bench, coverage
and mutant checks of release 1.2 were run on its patched sources, with the
patch as committed in 2ac50ad (``build/ep_run1``). All four passed, with the
cycles, coverage, mutant tallies and survivors given above for the head.

The bench and vectors of release 1.2 were also run, in a scratch build with
the same simulator and ``+error_limit``, on the RTL of release 1.1 and on
two single edits of the release 1.2 RTL. The following table gives the
checks that failed. The checks of the cases that are the same under both
rules (a push at X − 1 in segment 0 and segments 5 to 7 of
``test=directed``, segment 6 of ``test=core_reset`` and the fifth entry of
``test=bist``) passed on the release 1.1 RTL, as they must.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - RTL
     - Checks that failed
   * - Release 1.1: queue full judged before a release in the same cycle
     - ``test=exponent_queue`` (2,053 errors): the push at the release of
       burst 0 answered SLVERR, the reads of QUEUE and STATUS after it
       (0x32 against 0x40), the further push taken with OKAY, and all 2,048
       samples of burst 4, whose tags carry the azimuth of the further
       push. ``test=directed`` (3 errors): segment 1's push answered
       SLVERR, STATUS and QUEUE after it. ``test=core_reset`` (1 error):
       SLVERR in segment 7. ``test=bist`` (1 error): SLVERR at the fourth
       entry. ``test=axi_reset`` (5 errors): STATUS and QUEUE after the push
       at the release of burst 0, and the later STATUS reads and the last
       checkpoint, whose counts are then one lower.
   * - Refusal judged before, push after the release (the split of DR-16)
     - ``test=exponent_queue`` (2 errors): the push at the release of burst
       0 answered SLVERR, and STATUS 0x42, OVERFLOW set with QUEUE_COUNT 4.
       ``test=directed`` (3), ``test=core_reset`` (1), ``test=axi_reset``
       (4) and ``test=bist`` (1) failed on the same responses and STATUS
       reads.
   * - A take frees a slot for a push on a full queue
     - ``test=directed`` alone (2,056 errors): in segments 6 and 7, the
       pushes at X and X + 1 answered OKAY, STATUS and QUEUE after them,
       the checkpoints, and the samples of both segments. Segment 5, at
       X − 1, passed, since the take has not begun there. The other runs
       place no push at a take on a full queue.

Eight single edits of scratch copies of the release 1.1 RTL, which did not
change from commit 2687da4 to fe90b63, were run earlier, one at a time,
with the bench of their commit, the first five at 2687da4 and the last three
at 2640c32. Each run of the following table failed as expected. The last
edit is the rule that release 1.2 adopted, which the release 1.1 bench
refused. The other seven were not repeated on the RTL of release 1.3.

==========================================  =================================
Edit                                        Run that failed
==========================================  =================================
``mbist_done`` set while no request         ``test=smoke``, ``test=bist``
STATUS.BUSY read as 0                       ``test=exponent_queue``
SLVERR on a core reset removed              ``test=core_reset``
Unmarked sample after the count not a       ``test=framing``
fault
Push to a full queue not refused            ``test=exponent_queue``
A STATUS clear wins over a new framing      ``test=framing``
fault at the same edge
A STATUS clear wins over a new exponent     ``test=exponent_queue``
fault at the same edge
Queue full judged after a release in the    ``test=exponent_queue``
same cycle
==========================================  =================================

6.2 Change to the Kit's Macro Models
------------------------------------

Before commit 583d625 the bench simulated the project's own model of the
three macros, in which the faults of ``test=directed`` were planted. The
design, bench, coverage and mutant checks were run with that model on an
export of commit 634250c, whose RTL is that of the head
(``build/mm_before``). Every mutant kept its verdict in ``build/mm_after``,
the same points were left uncovered, and every line of the twelve runs'
logs was the same apart from the names of the two instances that take the
faults. The mutant check took 594 s with the former model. In scratch
builds with the bench check's simulator (``build/mm_dev``), a digest of
every output port of the block, taken at every falling ``clk`` edge, was
the same with both models in all twelve runs. The run record Kit Macro
Models in BIST gives these runs.

6.3 The 125 MHz Grade
---------------------

The 125 MHz grade is closed against the bench as it stands for release
1.3; its file and the fault module are locked and unchanged. The RTL of the
grade adds three ready flags at the AXI ready pins (design review DR-21)
and fourteen memory-test write-data registers (DR-22), and changes no
latency or count at the ports. ``signoff run signoff/matadi_125.toml --only
lock,design,bench,coverage,mutants`` was run on the new RTL
(``build/sf_func``): the twelve runs passed at 8.0 and 16.0 ns with 1,972
cycles per range bin, and the following table sets the tallies against
those of release 1.3 (record Full Sign-Off of Release 1.3).

==============================  ===================  ===================
Figure                          Release 1.3          125 MHz grade
==============================  ===================  ===================
Bench runs                      12 of 12             12 of 12
Cycles per range bin            1,972                1,972
Line coverage                   99.6%                99.6%, 1,131 of 1,135
Branch coverage                 99.0%                99.0%, 519 of 524
Mutants, all modules            28 of 30             28 of 30
Mutants, control logic          19 of 20             19 of 20
Survivors                       1, 21 (all), 99      1, 22 (all), 99
                                (control)            (control)
==============================  ===================  ===================

The mutant draw follows the RTL, so the numbers differ: survivor 22 is the
lost reset of the engine's tile state, which was survivor 21 in release 1.3,
and survivors 1 and 99 are the same edits as before. No new mutant of the
ready flags or of the write-data copies was drawn. The ready flags are
seen at the ports in ``test=core_reset`` and ``test=axi_reset``; a flag
that never fell would pass the bench as long as the ready registers clear
in time, so the flags' function is judged by the reset path check, not by
the bench.

6.4 Revision 2
--------------

Revision 2 of the 125 MHz part changes STATUS.BUSY and the ID (design
review, section 6). In release 1.5 its RTL, model, vector generator and
bench were a patch to a copy of the release's sources, so that the locked
bench stayed unchanged at its path. The head holds them in its own
sources, and its bench is the locked one.
The patch tests each change inside the twelve existing runs, with reads
aimed at chosen edges of ``clk``. A read served at edge X returns the state
that edge X - 1 left, and the bench checks that each aimed read was served
at its edge. The following table gives the checks.

==========================================  ==========================  ==================
Check                                       Edge of the read            Run
==========================================  ==========================  ==================
BUSY held by ``looks_valid`` alone after    E1, the edge after E0       ``test=smoke``
range bin 7's last look pass (E0), the
engine idle
BUSY held by an output macro's busy flag    E0 + 264                    ``test=smoke``
alone
BUSY held by ``out_valid`` alone, the last  T, the last transfer        ``test=workload``
look held on ``out_ready`` low
BUSY clear after the last transfer          T + 1                       ``test=smoke``
BUSY with a complete tile waiting in the    C + 1, C the tile's         ``test=smoke``,
first and in the second corner-turn buffer  completion                  ``test=framing``
BUSY clear for a partly filled tile         C                           ``test=workload``
ID 0x4D534102                               every ID read               every run
==========================================  ==========================  ==================

The twelve runs pass on the patched RTL with 1,972 cycles per range bin.
On release 1.4's RTL every run fails at its first ID read (``read 14:
4d534101 ... expected 4d534102``), and with only the ID of that RTL
changed, ``test=smoke``, ``test=workload`` and ``test=framing`` fail on
BUSY, for example ``STATUS read served at clk edge 2148, tile complete at
2147, engine idle: BUSY 0, expected 1``. The model's BUSY at each drained
checkpoint (section 2.2) did not change, so the regenerated vectors are the
same files.

The sign-off's mutant check on the patched RTL drew the same mutants as for
release 1.4, none of them in the changed lines, and caught 28 of 30 over
all modules and 19 of 20 of control logic, as for release 1.4, with the
same three survivors. Thirteen edits of the new logic were run by hand on a
copy of the patched RTL with the patched bench. Twelve were caught: each of
the five terms removed, one corner-turn buffer left out (either one), BUSY
or a term held at 1, and the old ID. The survivor takes the look buffer's
flag of output macro 1 alone. The last range bin of a tile always fills
macro 1, and while macro 0 holds a look with nothing else pending the
engine is busy with the next range bin, so no run reaches a state in which
that edit shows.

6.5 Clock Gating
----------------

Release 1.6 gates the registers' clocks by design (specification, section
12) without a change of the function at the ports and registers, so the
locked bench and its vectors are unchanged. The bench's twelve runs pass on
the gated RTL with 1,972 cycles per range bin, and the sign-off runs them
on both netlists of the layout. The runs that show each fault of the
gating plan are named in the design review, section 7.

Three checks of the project cover what the bench cannot see. The scan
capture check (``make scan_capture``) loads the chains of the final
netlist with seeded patterns, applies one capture clock with ``scan_en``
low and ``test_mode`` high, and compares every unloaded bit with the next
state that the netlist's cell functions predict, a register behind a shut
gate keeping its value. Its bad input ties the enable of one gate (the
engine's ``u_gate_round``) low in a copy of the netlist, which must change
``scan_out``. On run 49, the layout of release 1.6, the check chose 66
patterns from 2,048 seeded candidates and compared 445,419 bits with none
wrong; with the engine's gate ``u_gate_round`` tied low, 2,680 bits
differed, all behind that gate. The patterns show a stuck-at-0 enable of
65 of the 72 gates. Of the other seven, the corner turn's two tile field
gates, the queue entries' gates 0, 1 and 3 and the TILES gate open in no
candidate pattern, since they open only on a completed tile or a register
write, which no random pattern reached; the seventh opens in a candidate
that was not chosen. The check does not show those faults. The power measurement (``make power``) shows that the IR
load keeps the butterflies and the window unit clocked in every cycle,
by their clock pins' toggle counts. ``make enable-paths`` times every
gate's enable in func and capture at placement and after the tree.

The sign-off's mutants on the gated RTL of release 1.6 (commit c43d970)
caught 28 of 30 over all modules and 19 of 20 of control logic, the
specification's floors being 26 and 14 (record Sign-off and Release Runs
of Release 1.6). The survivors over all modules are the lane test inverted
in the engine's pass-0 exponent load (``u_engine.load_exponent``), and the
queue's ``filled`` stuck at 1 in ``release_valid & filled``
(``u_queue.drained``). The survivor of control logic is in gating logic:
``pass == PASS_WINDOW`` stuck at 1 in the window unit's ``operand_load``,
the enable of the gate ``u_gate_operands``, whose registers then load in
the step-4 cycles of every pass. ``make mutant-ports`` was not run on these
survivors, so which ports, if any, they reach is not known. The locked
bench and the draw stay as they are.

6.6 Input Ready, BIST Entry and AXI Reset
-----------------------------------------

The findings DR-23 to DR-26 of the Matadi-SAS Design Review change
``in_ready`` at the last sample of a tile, the edges of BIST entry and exit,
the outcome of an AXI reset after a request's handshake and the latest
assertion of ``rst_n`` (the specification, sections 3.2, 9.2 and 10, and the
interface description, sections 5.2 and 6). The bench adds the tests
``last_sample`` and ``bist_port``, with the vectors of the first written by
the generator. The sign-off's design check allows at most twelve runs, so
each new test runs after the test of an existing run in the same
simulation (section 5). The expectations of the following table follow the
documents. No check or run was removed.

==========================================  ==============  ==============  ====================================
Check                                       Before          Now             Source
==========================================  ==============  ==============  ====================================
Edge at which the bench sees                5,131           5,132           Interface description, section 6,
``mbist_done``, counted from E as the                                       row BIST end
first (``BIST_DONE_CYCLES``)
Edge at which the bench sees                5,133           5,134           Interface description, section 6,
``mbist_done`` after a core reset in BIST                                   row Core reset in BIST
(``test=bist``)
Edges at which the bench first sees         1,636 and       1,637 and       Specification, section 10, the
``mbist_fail`` (``test=directed``)          4,592           4,593           register after the synchronizer
                                                                            (section 5.2)
Edge with ``mbist_en`` low at which         Fourth          Fifth           Interface description, section 6,
``mbist_done`` and ``mbist_fail`` are seen                                  row BIST exit
low (``test=directed``)
``in_ready`` and ``out_valid`` low, no AXI  From E + 3      From E + 4      Interface description, section 6,
handshake, in BIST (every run)                                              row BIST entry
``out_data`` and ``out_tag`` at 0 in BIST   From E + 3      From E + 5      Interface description, section 6,
(every run)                                                                 row BIST entry
``out_valid`` held by ``out_ready`` at      Not checked     High            Interface description, section 6,
E + 3 (``test=bist``, second entry)                                         row BIST entry
Push answered OKAY at a queue release       Raised after    Raised after    Interface description, section 6,
before the BIST hold (``test=bist``,        the edge        the edge        row BIST entry
fourth entry)                               X - 3,          X - 4,
                                            handshake at    handshake at
                                            E + 1           E + 2
Push answered SLVERR at a queue release     Raised after    Unchanged       Interface description, section 6,
(``test=bist``, fifth entry)                the edge                        row BIST entry
                                            X - 5,
                                            handshake at
                                            E + 3
BIST checks of the fourth and fifth         From X + 2      From E + 4      Interface description, section 6,
entries of ``test=bist``                                                    row BIST entry
Push taken and not answered before an AXI   Taken once or   Taken once      Specification, section 9.2, the AXI
reset (``test=axi_reset``)                  not taken                       reset alone
Push at the release of burst 2 with the     Not taken,      Taken,          Specification, sections 7 and 9.2
AXI reset after its handshake               QUEUE_COUNT 3,  QUEUE_COUNT 4,
(``test=axi_reset``)                        QUEUE entry 5   QUEUE the
                                                            pushed entry
Core reset at a queue release               5.5 ns after    1.5 ns after    Specification, section 9.2 (DR-26)
(``test=core_reset``, segments 6 and 7)     the edge        the edge
Core resets with an access open             1.0 or 2.0 ns   1.5 ns after    Specification, section 9.2 (DR-26)
(``test=core_reset``, segments 0 to 5)      after the edge  the edge
Tests ``last_sample`` and ``bist_port``     None            In the runs of  Sign-off design check, at most
                                                            ``long_burst``  twelve runs
                                                            and ``bist``
==========================================  ==============  ==============  ====================================

Before the change, the bench set the hold of its checks in the time step
of E + 3, and the simulator ran that process before the checks of the same
edge. The fifth entry of ``test=bist`` keeps its lead, since its handshake
at E + 3 is still answered SLVERR, and a handshake one edge later would not
come at all. ``out_data`` and ``out_tag`` are checked two edges later than
before, one edge for the later hold and one since the interface description
now states their clear from E + 5.

The design and bench checks were run on the RTL of commit 87d7a6e,
unchanged since, with ``signoff run signoff/matadi_125.toml --only
design,bench,coverage -j 4`` (``build/tb_cov``), the last run of the bench
as it stands. The design check passed its 14 items with twelve runs. All
twelve runs printed ``BENCH PASS`` at 8.0 and 16.0 ns with 1,972 cycles per
range bin. The following table gives each run's cycles and the processor
seconds that the simulator printed, 14.2 seconds in all. The bench check of
``build/tb_mut2`` and that of ``build/tb_merge``, whose bench differed only
in a comment, gave the same results and cycles.

======================================  ==========  ========
Run                                     Cycles      Seconds
======================================  ==========  ========
``test=smoke``                          19,060      0.12
``test=workload``                       98,262      0.62
``test=ready_toggle``                   67,374      0.42
``test=backpressure``                   108,546     0.79
``test=centroid_sweep``                 1,012,912   6.02
``test=long_burst,then=last_sample``    345,416     2.05
``test=core_reset``                     108,962     0.65
``test=axi_reset``                      66,052      0.43
``test=framing``                        101,706     0.60
``test=bist,then=bist_port``            111,352     0.66
``test=exponent_queue``                 113,640     0.78
``test=directed``                       179,022     1.04
======================================  ==========  ========

In the two runs with two tests, ``long_burst`` took 271,064 cycles and
``last_sample`` 74,184, and ``bist`` took 97,008 and ``bist_port`` 14,176,
each counted from the end of the reads after its reset. Each second test
took 88 cycles less than as a run of its own, the reset at the start of a
run, and printed the same lines, apart from edge numbers counted from the
start of the run. Every other test printed the same lines as in the
fourteen runs before the move (``build/tb_new``), and the core resets at
1.5 ns left the responses and cycles of ``test=core_reset`` unchanged.

In ``last_sample`` the offered input, the last sample of burst 1 or the
marker of burst 2, was accepted at X + 2, and ``in_ready`` rose again 131
edges after the last look pass of burst 0's range bin 6, in both segments.
The read of STATUS that returned BUSY at 0 was served one edge after the
last transfer. In ``bist_port`` four writes and two reads were taken at
E + 2 and answered as usual, and four writes and three reads were taken at
E + 3 and answered SLVERR.

The same bench, vectors and plusargs were run with the RTL of commit
323bae7, that of release 1.6, in a scratch build with the bench check's
simulator. Four runs failed and the other eight passed. The first failing
line of each is given in the following table.

======================================  =======================================
Run                                     First failing line
======================================  =======================================
``test=long_burst,then=last_sample``    ``test last_sample: last sample of a
                                        tile offered from clk edge 275369
                                        (X + 2) accepted at 287261``, that is
                                        at X + 11,894
``test=bist,then=bist_port``            ``test bist: mbist_done seen 5131
                                        cycles after the rise of mbist_en,
                                        expected 5132``
``test=axi_reset``                      ``push taken before an AXI reset:
                                        queue count 2, last entry 36320201,
                                        expected 3 and 688f0302``
``test=directed``                       ``macro fault 1: mbist_fail seen 1636
                                        cycles after the rise of mbist_en,
                                        expected 1637``
======================================  =======================================

``long_burst`` passed in its run. The simulator ends a run at its first
failed check, so the failures of ``bist_port`` were seen in a second pass
of the four runs with ``+error_limit`` and the simulator's own limit on
errors raised. In that pass ``last_sample`` failed 6 checks, ``bist_port``
119 and ``bist`` 6, the same checks with the same values, relative to their
edges, as when each test was a run of its own. In both segments of
``last_sample`` the offered input was accepted only at X + 11,894, once the
engine had freed burst 0's buffer, and ``in_ready`` was still high at the
edge after the tile's last sample. In the second segment the check of the
rise of ``in_ready`` failed for that reason, and in the BIST entry between
the segments ``mbist_done`` came one edge early. The first failure of
``bist_port`` is ``in_ready 0 at clk edge E + 3 with both tile buffers
free, expected 1``. Among the others are writes and reads taken at E + 4
and E + 6 with the hold on, ready outputs high after the first
``s_axi_aclk`` edge from E + 2 on, and handshakes at E + 2 answered SLVERR.
``bist`` failed among others on ``out_valid`` low at E + 3 in the second
entry and on the push of the fourth entry answered SLVERR.

The mutant check was run with the twelve runs on the same RTL (``signoff
run signoff/matadi_125.toml --only design,bench,mutants -j 4``,
``build/tb_mut2``). It caught 27 of 30 over all modules and 19 of 20 of
control logic, the floors being 26 and 14. The draw follows the RTL, which
has changed since section 6.5. Mutant 92 of control logic, the case match
of ``if (tile_valid)`` in the engine's IDLE state stuck at 0 in the logic of
``pass``, was proved equivalent and replaced by mutant 110, which
``test=smoke`` caught. The same mutant had survived the check's earlier run
with fourteen runs (``build/tb_mut``), whose proof log ends at the limit of
eight time frames. In the full sign-off of run 54 (run record Sign-off and
Release Runs of Release 1.6.1) its proof was again undecided, mutant 92
counted as a survivor of control logic, and the tallies were 27 of 30 and
18 of 20. The survivors of the twelve-run check are listed in the following
table.

======  =======================================  ==============================
Mutant  Change                                   Finding
======  =======================================  ==============================
1       Lane test inverted in the engine's       Survivor of section 6.5, not
        pass-0 exponent load                     examined further
8       ``filled`` stuck at 1 in the queue's     Survivor of section 6.5, not
        ``release_valid & filled``               examined further
12      The two-stage synchronizer of the port   No test at the ports can
        flag of ``out_valid``                    catch it in a zero-delay
        (``u_reset_out_valid.stage``) never      simulation, as given below
        reset
102     ``pass == PASS_WINDOW`` stuck at 1 in    The edit of mutant 99 of
        the window unit's operand load           section 6, switching activity
        (control logic)                          alone
======  =======================================  ==============================

Mutant 12 changes no port in any zero-delay simulation of the RTL. The
port's ``out_valid`` is the AND of the look buffer's ``out_valid`` register
and the flag. Without its reset the flag is 1 from the second ``clk`` edge
of the simulation on, so the mutant differs only while ``rst_n`` is low and
in the two edges after its release. The look buffer's register is then
already 0. It is cleared through ``rst_core_n`` and ``rst_func_n``, which
follow the fall of ``rst_n`` in the same time step, through the core reset
synchronizer's clear or, in scan, its bypass. In functional mode that
synchronizer releases at the same edge as the flag. With ``test_mode`` set
the register may load from the first edge after the release, but it rises
only with an item of the read pipeline, whose registers the same reset
clears and which fills only after a look pass, thousands of edges later.
The flag drops ``out_valid`` before the next ``clk`` edge in the chip,
where the clear through ``rst_func_n`` is slower (the specification,
section 9.2). That is a matter of delay, which the simulation does not
model and the bench may not read inside the block. ``make reset_path``
times it.

The RTL shows why mutant 92 is equivalent. The engine enters IDLE only from the reset, which clears ``pass``, and from
the end of range bin 7, where the same branch sets ``pass`` to 0. The
default branch of the state is not reachable, since the four codes of the
2-bit state are all named. So ``pass`` is 0 in IDLE in every state that the
engine reaches, and the assignment that the mutant removes writes the value
that ``pass`` already holds.

``make mutant-ports`` was run on the survivors of ``build/tb_mut2``
(``build/tb_mutports``). Each of the four gave the same port digests as the
block without a mutant in all twelve runs, and the caught mutant 5 changed
the digests of ``test=directed``. That covers the bench's runs, not all
inputs.

The coverage check of ``build/tb_cov`` passed. The twelve runs reached 1,160 of 1,164 lines (99.7%) and 522 of 527 branches
(99.1%), the bars being 90%. The points not reached are those of section 6:
the exits of the memory test controller's entry, settle and finish states
when ``mbist_en`` falls in them, and the default items of the twiddle and
window tables.

``tests/test_model.py`` passed its 41 tests, and the generator, run into a
scratch folder, wrote every case file byte for byte as committed. The
gate-level and four-state runs were not repeated.

7 Not Covered
=============

The following points are not checked by any run.

* A push at the edge where a burst looks for its entry is placed only after
  the release of an earlier burst's unused entry, since only that release
  shows the edge at the ports, and the edge of 1,100 cycles after the last
  sample was read from a simulation of the RTL before the bench proved it.
  A TILES write is placed at the edge after a marker, not at the marker's
  own edge, whose outcome no document states.
* The exponent fault and the queue release are placed from the first
  sample of their range bin with ``out_ready`` high. Neither is placed
  under backpressure.
* The wrap of the 8-bit burst number, which needs 256 bursts.
* A write taken by the core at E + 3, the last edge before the BIST hold,
  is checked for a push at a queue release (``test=bist``, fourth entry)
  and for writes of TILES (``test=bist_port``). The hold's clear of its
  effect is seen only through the queue in ``test=bist``, since in
  ``test=bist_port`` a write after the exit sets TILES again. The accesses
  offered during the hold are taken after the exit, and either outcome is
  accepted for them.
* ``test=bist_port`` checks the AXI ready outputs from the first
  ``s_axi_aclk`` edge from E + 2 on up to the edge at which ``mbist_en`` is
  first seen low. The documents give no edge at which the port opens again
  after the exit, and the bench checks only that the requests held over
  the hold are then taken and answered.
* In ``test=last_sample`` the other tile buffer is held by the engine. The
  last sample is not offered while the other buffer holds a complete tile
  that waits for the engine, and ``in_data`` keeps the offered sample
  while ``in_valid`` is low. The edge at which ``in_ready`` rises once the
  engine frees the buffer is checked only within the first pass of range
  bin 7, since no document gives it.
* In ``test=core_reset`` and ``test=bist`` the reset or the BIST hold cuts
  the burst before the first sample of its range bin 7, so the release edge
  at which the push is aimed is taken from range bin 6 and the bin period,
  as ``test=exponent_queue`` and ``test=axi_reset`` check it, and not
  checked in the same segment.
* The edge where a burst with its entry queued takes it (segments 5 to 7 of
  ``test=directed``) is placed by ``ENTRY_LOOK``, which segments 0 and 1
  prove for a burst after one without tiles, and by the first output one
  edge earlier than in segment 0. The take itself does not show at the
  ports.
* The bench does not read the macros or any internal signal, so the
  ``A_BIST_EN`` timing, the macro enables during BIST, the bank plan and the
  contents that an interrupted test leaves in the macros are seen only
  through the data, ``mbist_done`` and the two edges of ``mbist_fail``. The
  order of the march elements is seen only through the read of word 45 in
  element 2 and of word 12 in element 4, on bank S1 and bank L2.
* Memory faults are planted in two macros, one stuck cell and one coupling
  fault, and each only for one BIST entry. No fault is planted in a tile or
  output macro, in the functional path, or across a core reset in BIST, and
  the compare of bank S1 is exercised only in its bits 7:0.
* The stuck cell reaches the read register 1 ps after the read edge, so
  the read data are free of the fault for that time. Every simulation of
  the project is without delays and samples them at the next edge. A run
  with delays in which a register captured the read data within 1 ps would
  not see the fault.
* ``tb/macro_fault.sv`` names the kit's core module and its array, read
  register and port selection. A kit release that renamed them would stop
  the build, and one that changed their meaning would leave the faults
  without effect, which fails ``test=directed`` rather than passing it.
* The fault module and the bench's own derivation of each fault's edge were
  written from the same reading of the two fault kinds, so a misreading
  common to both would not show. They were compared only through the two
  faults of ``test=directed`` and the moved stuck cell of the run record Kit
  Macro Models in BIST.
* The four-state simulator ran only ``test=directed`` on the netlists. The
  other runs reach the netlists through the gate-level check alone,
  which starts from three random states and from all ones.
* Scan shift and ``test_mode``.
* ``last_sample`` and ``bist_port`` start from a core reset after the test
  before them in their runs, with the AXI domain out of reset throughout,
  and not from the reset of both domains at the start of a simulation.
* The time of a reset's assertion within its cycle changes nothing in the
  zero-delay simulation once the cycle's drives have landed. That
  ``in_ready`` and ``out_valid`` fall before the next ``clk`` edge after
  ``rst_n`` is asserted 1.5 ns after the ``s_axi_aclk`` edge is judged by
  ``make reset_path``, and not by the bench.
