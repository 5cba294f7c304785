.. ============================================================================
.. interface.rst : Matadi-SAS ports, registers and port behaviour
.. ============================================================================

=====================================
Matadi-SAS Interface
=====================================

1 Ports
=======

The block's ports are listed below, grouped by interface. Every output comes
straight from a register next to its pin, apart from ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``in_ready`` and ``out_valid``. Each of
these is the AND of its register and a port flag, a two-stage synchronizer
of ``rst_n`` in the port's clock domain without a test bypass, so that it
falls at once on a core reset (specification, section 9.2, and the design
review's findings DR-21 and DR-26). Every data and valid input is registered
next to its pin, and ``in_valid`` and the MARK bit of ``in_data`` also enter
the decision of ``in_ready`` (specification, section 3.2). The ready inputs
``out_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive the load enables of
their interface's output registers directly, because a registered ready would
repeat or withdraw a transfer.

====================  =====  =====  ==============  ==========================
Port                  Dir    Bits   Clock           Function
====================  =====  =====  ==============  ==========================
``clk``               in     1                      Core clock, 125 MHz
``rst_n``             in     1      async           Core reset, active low
``in_data``           in     40     ``clk``         Input sample
``in_valid``          in     1      ``clk``         Input sample valid
``in_ready``          out    1      ``clk``         Input sample accepted
``out_data``          out    40     ``clk``         Look sample
``out_tag``           out    32     ``clk``         Look tag
``out_valid``         out    1      ``clk``         Look sample valid
``out_ready``         in     1      ``clk``         Look sample accepted
``s_axi_aclk``        in     1                      AXI clock, 62.5 MHz
``s_axi_aresetn``     in     1      async           AXI reset, active low
``s_axi_awaddr``      in     8      ``s_axi_aclk``  Write address
``s_axi_awvalid``     in     1      ``s_axi_aclk``  Write address valid
``s_axi_awready``     out    1      ``s_axi_aclk``  Write address accepted
``s_axi_wdata``       in     32     ``s_axi_aclk``  Write data
``s_axi_wvalid``      in     1      ``s_axi_aclk``  Write data valid
``s_axi_wready``      out    1      ``s_axi_aclk``  Write data accepted
``s_axi_bresp``       out    2      ``s_axi_aclk``  Write response
``s_axi_bvalid``      out    1      ``s_axi_aclk``  Write response valid
``s_axi_bready``      in     1      ``s_axi_aclk``  Write response accepted
``s_axi_araddr``      in     8      ``s_axi_aclk``  Read address
``s_axi_arvalid``     in     1      ``s_axi_aclk``  Read address valid
``s_axi_arready``     out    1      ``s_axi_aclk``  Read address accepted
``s_axi_rdata``       out    32     ``s_axi_aclk``  Read data
``s_axi_rresp``       out    2      ``s_axi_aclk``  Read response
``s_axi_rvalid``      out    1      ``s_axi_aclk``  Read data valid
``s_axi_rready``      in     1      ``s_axi_aclk``  Read data accepted
``test_mode``         in     1      static          Scan and test mode
``scan_en``           in     1      static          Scan shift enable
``scan_in``           in     16     ``clk``         Scan chain inputs
``scan_out``          out    16     ``clk``         Scan chain outputs
``mbist_en``          in     1      ``clk``         Memory BIST request
``mbist_done``        out    1      ``clk``         Memory BIST finished
``mbist_fail``        out    1      ``clk``         Memory BIST miscompare
====================  =====  =====  ==============  ==========================

The AXI4-Lite port has no WSTRB or PROT signals. Every write writes all 32
bits of its register. Scan chain 15 is clocked by ``s_axi_aclk`` and the
other chains by ``clk``.

2 Streams
=========

2.1 Input stream
----------------

A sample is accepted at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_ready`` may fall without a transfer.
``in_data`` is read only in cycles with ``in_valid`` high. The acceptance
rules and the burst framing are those of the specification's sections 3.2
and 3.3.

2.2 Look output
---------------

A sample is transferred at a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and ``out_ready`` is
low, ``out_data`` and ``out_tag`` hold their values. The order of the looks
and the tag format are those of the specification's section 6.

Each range bin fills one output macro, and the two macros take turns
(specification, section 8.3). When the next range bin has been drained into
the other macro while ``out_ready`` was low, its first sample follows the
last sample of the held range bin with at most one cycle of ``out_valid``
low.

3 AXI4-Lite Transactions
========================

The port accepts one write and one read at a time. A write is accepted when
both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high. ``s_axi_awready`` and
``s_axi_wready`` then rise together for one cycle. ``s_axi_arready`` rises
for one cycle when ``s_axi_arvalid`` is high. The response follows once the
core domain has taken the request.

The responses are given in the following table.

========================================  ====================================
Case                                      Response
========================================  ====================================
Access to a register in section 4         OKAY
Address bits 1:0 not zero                 SLVERR, no effect, read data 0
Address not in section 4                  SLVERR, no effect, read data 0
Write to a read-only register             OKAY, no effect
Write to QUEUE, queue full, no release    SLVERR, STATUS.OVERFLOW set
Transaction accepted, then core reset     SLVERR, no effect
========================================  ====================================

A write to QUEUE that the core takes at the edge of a queue release is
judged against the count after that release, so on a full queue it is
answered OKAY and takes effect (section 5.2).

4 Registers
===========

The registers lie in the core domain. Their byte offsets and fields are given
below. All registers are 32 bits wide, and unlisted bits read as 0.

=======  ========  ======  =======  ==========  ===============================
Offset   Name      Bits    Access   Reset       Function
=======  ========  ======  =======  ==========  ===============================
0x00     CTRL      0       RW       0           ENABLE: accept input samples
0x00     CTRL      1       RW       0           STRESS: operand isolation off
0x04     STATUS    0       W1C      0           FRAMING: framing fault seen
0x04     STATUS    1       W1C      0           OVERFLOW: push refused on a
                                                full queue
0x04     STATUS    2       W1C      0           EXPONENT: look exponent over
                                                127
0x04     STATUS    6:4     RO       0           QUEUE_COUNT: entries pushed
                                                and not released
0x04     STATUS    8       RO       0           BUSY: the block holds a tile
                                                or looks (specification,
                                                section 8.4)
0x08     TILES     7:0     RW       1           Tiles per burst, 0 means 256
0x0C     QUEUE     31:16   RW       0           Centroid of the pushed entry
0x0C     QUEUE     15:0    RW       0           Azimuth start of the pushed
                                                entry
0x10     BURSTS    7:0     RO       0           Burst number of the next
                                                marker
0x14     ID        31:0    RO       0x4D534102  Block identifier
=======  ========  ======  =======  ==========  ===============================

A write to QUEUE pushes one entry, unless the queue is still full after the
release of the same edge. A read of QUEUE returns the last entry pushed. A
write of 1 to a STATUS bit clears it.

The registers above are those of revision 2 of the 125 MHz part, which this
description specifies. Revision 1, the part of release 1.4, differs in the
two fields of the following table, and the 115 MHz part of release 1.3 has
the fields of revision 1.

=============  ===================================  ==========================
Field          Revision 2                           Revision 1 (release 1.4)
=============  ===================================  ==========================
STATUS.BUSY    Set while the block holds a tile or  Set while a tile is in the
               looks (specification, section 8.4)   engine
ID             0x4D534102                           0x4D534101
=============  ===================================  ==========================

5 Concurrent Requests
=====================

5.1 Timing of register effects
------------------------------

A request is taken by the core at the rising edge of ``clk`` that follows the
``s_axi_aclk`` edge of its handshake, which is the ``clk`` edge between two
``s_axi_aclk`` edges. A write and a read that reach the core at the same
edge are served one after the other: the write is taken at that edge and
the read at the next, so that the read returns the state that the write's
edge left. Events inside the block reach the
registers at the edges given in the following table, counted in rising edges
of ``clk``.

==========================  ===================================================
Event                       Edge at which it takes effect
==========================  ===================================================
Register write              First edge after the handshake edge
CTRL.ENABLE set             ``in_ready`` is high from the second edge after the
                            write takes effect, while a tile buffer is free
CTRL.ENABLE cleared         ``in_ready`` is low from the second edge after the
                            write takes effect
Marker accepted             BURSTS counts it at the first edge after the
                            acceptance
Framing fault               Second edge after the faulting sample is accepted
Look exponent over 127      With ``out_ready`` high, 264 edges before the
                            transfer of the first sample of its range bin
Queue release               With ``out_ready`` high, 5 edges before the
                            transfer of the first sample of the burst's last
                            range bin
==========================  ===================================================

The last two hold while the range bin's output macro starts to stream as soon
as it is full, which is the case with ``out_ready`` high throughout.

5.2 Outcomes
------------

Where two requests can meet on one register, queue entry, macro or port, the
outcome is given in the following table, with the run of the testbench that
shows it. Macro conflicts that the design rules out are seen only through the
data that the run compares. E0 is the edge at which the last word of the last
inverse pass of a tile's range bin 7 is written, and E1 the edge after it
(specification, section 8.4). A read taken at an edge returns the state that
the edge before it left.

==========================================  ================================  ========================
Case                                        Outcome                           Run
==========================================  ================================  ========================
Write and read of one register taken at     The write first, the read         ``test=ready_toggle``
one edge (CTRL, QUEUE, STATUS)              returns the new value             (CTRL),
                                                                              ``test=exponent_queue``
                                                                              (QUEUE, STATUS)
Read of QUEUE at the edge of a refused      Returns the last accepted entry   ``test=exponent_queue``
push
Push to a full queue at an edge with no     Refused with SLVERR, queue        ``test=exponent_queue``
release                                     unchanged, STATUS.OVERFLOW set
Push and release at one edge, queue full    Both take effect, the answer is   ``test=exponent_queue``
                                            OKAY, QUEUE_COUNT stays at 4,     (push at the release
                                            STATUS.OVERFLOW is not set, and   of burst 0),
                                            QUEUE returns the pushed entry    ``test=directed``
                                                                              (segments 0 and 1)
Push and release at one edge, queue not     Both take effect                  ``test=exponent_queue``
full
Push at the edges of the take of an entry,  Refused, since a take releases    ``test=directed``
queue full                                  nothing                           (segments 5 to 7)
Push and release at one edge, queue full,   OKAY, kept until                  ``test=core_reset``
core reset after the response is presented  ``s_axi_bready`` while the reset
                                            clears the queue
Push and release at one edge, queue full,   OKAY, and the BIST hold then      ``test=bist``
BIST hold beginning after that edge         clears the queue (section 6)
Push and release at one edge, queue full,   No response, and the push is in   ``test=axi_reset``
AXI reset after the response is presented   effect: QUEUE_COUNT 4, QUEUE
                                            returns the pushed entry
STATUS.FRAMING clear and a framing fault    The bit stays set                 ``test=framing``
at one edge
STATUS.EXPONENT clear and a look exponent   The bit stays set                 ``test=exponent_queue``
fault at one edge
STATUS.OVERFLOW clear and a refused push    Cannot meet, since both are       none needed
                                            writes and the port takes one
                                            write at a time
Burst with no entry at its first window     The engine waits for the push,    ``test=exponent_queue``
pass                                        with STATUS.BUSY set
Push at the edge where a waiting burst      The burst takes the entry at the  ``test=directed``
looks for its entry                         next edge
TILES write during a burst                  Takes effect at the next marker   ``test=framing``
TILES write taking effect at the edge at    Applies to that burst             not aimed
which a marker is accepted
TILES write taking effect at the edge       Applies to the next burst         ``test=directed``
after a marker is accepted
CTRL.ENABLE cleared during a burst          Samples taken while ``in_ready``  ``test=ready_toggle``
                                            is high are kept, the burst
                                            resumes when ENABLE is set
BIST entry while ``out_ready`` holds a      ``out_valid`` falls without a     ``test=bist``
sample                                      transfer, and the look is cut
                                            short
STATUS read with CTRL.ENABLE clear and no   STATUS.BUSY reads 1 at E0, at E1  ``test=smoke`` (E1, the
other tile in the block, taken at E0, at    and at the edge of the last       edge after the last
E1, at the edge of the last transfer of     transfer, and 0 at the edge       transfer),
the tile's looks and at the edge after it   after it. Revision 1 reads 1 at   ``test=workload`` (the
                                            E0 and 0 from E1 on.              last transfer)
Core reset during BIST                      The test starts again (section    ``test=bist``
                                            6)
Access offered during BIST                  Refused until the exit, then      ``test=bist``
                                            either OKAY with its effect or
                                            SLVERR without
Access taken by the core at the edge        Answered as usual, and the hold   ``test=bist``
before the BIST hold begins                 then clears its effect with the
                                            registers
Core reset with a transaction accepted      SLVERR, no effect                 ``test=core_reset``
AXI reset with a transaction in progress    No response. A request whose      ``test=axi_reset``
                                            handshake came before the reset
                                            is taken by the core exactly
                                            once, whole, and takes effect
Last sample of a tile offered with gaps in  ``in_ready`` stays high, and the   ``test=last_sample``
``in_valid`` while the other buffer is      sample is accepted at the first
full                                        edge with ``in_valid`` high.
                                            ``in_ready`` falls at that edge
                                            and is low at the next
Corner turn writing one tile buffer while   No conflict, since a buffer is    ``test=workload``
the engine reads the other                  refilled only after the first
                                            pass of range bin 7 has read it
Drain and stream on one output macro        Ruled out, since a macro is       ``test=backpressure``
                                            filled only once it is free
Engine read and write of one bank           Ruled out by the bank plan        every run
BIST and functional access to one macro     Ruled out, since the processing   ``test=bist``
                                            is held in reset during BIST
==========================================  ================================  ========================

6 Resets and BIST at the Ports
==============================

The behaviour of each reset alone and of memory BIST, as seen at the ports,
is given in the following table. For BIST, E is the first rising edge of
``clk`` at which ``mbist_en`` is high, and the edges after it are E+1, E+2
and so on.

======================  =====================================================
Event                   Ports
======================  =====================================================
Core reset              ``in_ready`` and ``out_valid`` fall before the next
                        rising edge of ``clk``, within their output budgets,
                        when ``rst_n`` is asserted within the bound of the
                        specification's section 9.2, so no stream transfer
                        is taken at any edge after the assertion.
                        ``out_data`` and ``out_tag`` read 0 from the second
                        rising edge of ``clk`` after it.
                        ``s_axi_awready``, ``s_axi_wready`` and
                        ``s_axi_arready`` fall at once. An accepted
                        transaction is answered with SLVERR. After the
                        release, ``in_ready`` stays low until CTRL.ENABLE is
                        set, and registers hold their reset values.
AXI reset               ``s_axi_*`` outputs fall at once, and a transaction in
                        progress ends with no response. The streams go on,
                        and the registers keep their values.
BIST entry              The AXI ready outputs are low after the first
                        ``s_axi_aclk`` edge from E+2 on, until the exit. A
                        transfer accepted at E+2 is taken by the core at E+3
                        and answered as usual, and the hold then clears its
                        effect with the registers. A transfer accepted at
                        E+3 is answered with SLVERR. ``in_ready`` and
                        ``out_valid`` fall at E+3, also while a sample is
                        held by ``out_ready``. The hold begins after E+3, so
                        no port accepts a transfer at E+4 or later, and
                        ``out_data`` and ``out_tag`` read 0 from E+5.
BIST end                ``mbist_done`` rises at the 5,131st rising edge of
                        ``clk``, counting E as the first, and ``mbist_fail``
                        stays low with good macros.
Core reset in BIST      ``mbist_done`` and ``mbist_fail`` fall at once. With
                        ``mbist_en`` still high the test starts again, and
                        ``mbist_done`` rises at the 5,133rd edge counted from
                        the first edge at which ``rst_n`` is high. The two
                        extra edges are those of the core reset synchronizer.
BIST exit               Acts as a core reset, also before ``mbist_done``
                        has risen. ``mbist_done`` and ``mbist_fail`` fall
                        after the fourth rising edge of ``clk`` at which
                        ``mbist_en`` is low. The macros then hold part of a
                        test background, which is never seen at the ports.
======================  =====================================================

``out_data`` and ``out_tag`` read 0 during a core reset and while BIST holds
the processing, from the edges given in the table.

The first transfer after a reset is allowed in the first cycle after the
reset's release has passed its synchronizer, two rising edges of the
domain's clock after the reset pin rises.
