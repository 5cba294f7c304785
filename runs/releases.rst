.. ============================================================================
.. releases.rst : the releases of the block and the records that passed them
.. ============================================================================

=====================================================
Matadi-SAS Releases
=====================================================

A release is a commit of this repository. Tags do not travel with a copy of
the repository, so each release is named here by its commit. ``git checkout
COMMIT`` and ``make signoff`` rebuild releases 1.0, 1.1 and 1.3 from their
committed files, ``make eco-signoff`` release 1.2, whose patch, ECO script
and configuration stand in its commit alone, ``make -j2 signoff`` release
1.4, the 125 MHz grade, with both configurations, and ``make -j2 signoff``
release 1.5, revision 2 of the 125 MHz part, which rebuilds release 1.4's
layout and makes the change on it, ``make -j2 signoff`` release 1.6,
revision 2 clock-gated by design in its own layout, and ``make -j2
signoff`` release 1.6.1, release 1.6 with four faults at its ports mended
in a new layout. Releases before 1.4
lack the 125 MHz limits that the locked files now hold, and releases 1.4
and 1.5 a bench equal to the locked one, so releases 1.0 to 1.5 are
rebuilt in a checkout away from the locked files, where the lock check
does not apply. Release 1.3 is the 115 MHz part and release 1.4 the 125 MHz
part of the same design; release 1.5 is revision 2 of that part, with
release 1.4 its revision 1, and release 1.6 is revision 2 in a new
layout.

=======  ========  ============================================  ==============================
Release  Commit    What changed                                  Sign-off records
=======  ========  ============================================  ==============================
1.0      261083a   First sign-off: layout of run 29, modes       ``signoff_3.rst`` (run with
                   func, shift and bist                          ``--record``),
                                                                 ``release_1.rst`` (clean
                                                                 checkout and release run)
1.1      fe90b63   Scan capture timed as a fourth mode and       ``signoff_4.rst`` (run with
                   repaired in the flow (layout of run 30);      ``--record``, on 7d568fe),
                   AXI reset timed in the test modes; macro      ``release_2.rst`` (clean
                   faults in a twelfth bench run; typical        checkout and release run)
                   views and SPEF of the hand-off checked
1.2      939fdb2   Release 1.1 with an ECO: a push that meets a  ``eco_1.rst`` (run with
                   release on a full queue is taken; one gate    ``--record``, on ebc83c9),
                   added on the routed layout of run 30          ``release_3.rst`` (clean
                                                                 checkouts and release run)
1.3      538bf16   New layout (run 32) with the queue change in  ``signoff_5.rst`` (run with
                   the RTL (freeze 5e4947d), 44 spare-cell       ``--record``, on 1fc3917),
                   clusters, IR signed off at the slow corner,   ``release_4.rst`` (clean
                   the kit's SRAM models in every simulation     checkouts and release run)
1.4      c3394d3   125 MHz grade (run 42): ready flags at the    ``closure_4.rst``,
                   AXI ready pins, one memory-test write-data    ``signoff_6.rst`` (runs with
                   register a macro, macros clocked ahead by     ``--record`` of both
                   the tree builder, spare places checked; the   configurations, on 51a5a63),
                   115 MHz limits met on the same layout         ``release_5.rst`` (clean
                                                                 checkouts and release run)
1.5      a273e0c   Revision 2 of the 125 MHz part: STATUS.BUSY   ``eco_2.rst`` (the change, its
                   over every tile and look held, ID             spares, routing and masks),
                   0x4D534102; a metal-only change on run 42     ``release_6.rst`` (clean
                   with 8 spare cells, Metal1 to Metal4 and      checkout with ``--record``
                   Via1 to Via3 changed                          and release run)
1.6      323bae7   Revision 2 in its own RTL, clock-gated by     ``closure_6.rst``,
                   design with 72 gates, in a new layout (run    ``power_3.rst`` (against
                   49): idle standard-cell power 50.2% and       ``power_1.rst``),
                   mission 20.1% below release 1.5, IR-load      ``release_7.rst`` (clean
                   power 145.03 mW at slow                       checkout with ``--record``
                                                                 and release run)
1.6.1    f495272   Four faults at the ports of release 1.6       ``closure_7.rst``,
                   mended (DR-23 to DR-26): in_ready judged      ``release_8.rst`` (clean
                   from the sample at the pins, the AXI port     checkout with ``--record``
                   closed before the BIST hold, the AXI reset    and release run)
                   kept out of the core domain, port flags at
                   in_ready and out_valid with rst_n asserted
                   within 1.5 ns. New layout, run 54
=======  ========  ============================================  ==============================
