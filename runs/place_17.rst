.. ============================================================================
.. place_17.rst : memory test compare in the macro wrappers
.. ============================================================================

================================================
Run Record: Memory Test Compare in the Wrappers
================================================

1 Cause
=======

Run 16 left 978 overflowing gcell edges in the macro channels, 507 of them
in the channel above ``u_bank_l2`` and 302 above ``u_bank_s0``. The memory
BIST controller reduced every group of eight bits of all 14 macro outputs
into group registers of its own, so the 832 read data wires of the macros
were expected to leave the channels towards the controller as well as
towards the engine's capture registers.

2 Fix
=====

Each macro wrapper now holds the group-miss registers of its own read data,
one register per group of eight bits as before, on the core reset, and
returns 8 miss bits (4 for the output macros) to the controller. The
controller keeps its compare enables and its expected value and ORs the 104
miss bits as before. The enable stays one per kind of macro, tile, bank and
output, rather than one for all 14, because a bank or output macro that is
not read at an address holds its last word, which need not match the
background of the element. The RTL is commit 55b70d3, and the synthesized
netlist has 31,739 cells against 31,719 in run 16.

The top-level bench passed its eleven runs in the sign-off's design and
bench groups, and lint of the RTL shows the same two warnings on the scan
inputs as before the change. The bench cannot plant a macro fault, so a
short bench kept outside the repository forced a stuck bit on a wrapper's
read data and ran the memory test on the RTL before and after the change.
The following table gives the cycle, counted from the rise of ``mbist_en``,
at which ``mbist_fail`` rose. In every case ``mbist_done`` rose at cycle
5,130, both outputs fell after ``mbist_en`` fell, and the traces before and
after the change were identical.

================================================  =============  =======  =======
Forced fault                                      Element        Before   After
================================================  =============  =======  =======
none                                              none           no fail  no fail
``u_bank_l2`` bit 13 stuck at 1                   up (r0, w1)    521      521
``u_look_buffer.g_out[1]`` bit 5 stuck at 0       up (r1, w0)    1,545    1,545
``u_corner_turn.g_tile[3]`` bit 40 stuck at 1     up (r0, w1)    521      521
``u_bank_s0`` bit 60 stuck at 0 from cycle 3,970  down (r1, w0)  4,489    4,489
================================================  =============  =======  =======

3 Result
========

Run 17 went through the flow of run 16 unchanged with the new RTL, and run
18 added one step before the repair that gives each load of a tie cell its
own tie cell. That step inserted only one tie cell, because the repair
already splits the tie net (1,423 tie cells in run 17), and it was not kept.
Run 18 therefore differs from run 17 by three cells and the placement of
377 others. The following table compares the runs, in overflowing gcell
edges by area and in worst setup slack after placement and after the global
route.

=========================================  ========  ========  ========
Area                                       Run 16    Run 17    Run 18
=========================================  ========  ========  ========
channel above ``u_bank_l0``                7         18        1
channel above ``u_bank_l2``                507       502       371
channel above ``u_bank_s0``                302       325       218
channel above ``u_bank_s2``                2         54        9
channel above ``g_tile[0]``                160       241       186
channel above ``g_tile[1]``                0         24        0
channels above the output macros           0         16        0
arm strip                                  19        129       30
all channels                               978       1,180     785
whole core                                 1,753     2,868     1,401
WNS after placement (ns)                   +0.605    +0.578    +0.578
WNS after global route (ns)                +0.622    +0.319    +0.328
=========================================  ========  ========  ========

Runs 17 and 18 differ by a third in the channels and by half in the whole
core, so the global route of a placement judges a change to within that
spread only, and the differences between runs 16 and 17 lie inside it. A
count on the placement itself, the nets with terminals both inside and
outside a bank channel, is steadier. It gives 506, 693, 725 and 429 nets for
the channels above ``u_bank_l0``, ``u_bank_l2``, ``u_bank_s0`` and
``u_bank_s2`` in run 16, and 515, 689, 682 and 467 in run 17. The change
moved no wires out of the channels because in run 16 the placement had
already put the controller's bank group registers into the channels, along
the pins of their macros (x from 1,111 to 1,730 um), so that only the group
results left them.

The worst path after placement now ends in a wrapper's group register. It is
bound by the macro's access time and four gates, not by wire. The worst path
after the global route, from ``u_engine.operation[4][5]`` to
``u_engine.coefficient_real[13]``, lies in the engine, away from the memory
test. It runs through about 30 gates of the twiddle table, and its slack
moves with the repair's buffering. It was not examined further.

4 Report Excerpt
================

The worst placed path of run 17 is excerpted below from the placement's
timing report.

.. code-block:: text

   Startpoint: u_corner_turn.g_tile[1].u_tile.u_macro
   Endpoint: u_corner_turn.g_tile[1].u_tile.bist_miss[0]$_DFF_PN0_
      6.800    6.800 ^ u_corner_turn.g_tile[1].u_tile.u_macro/A_DOUT[0]
      0.170    6.971 ^ _25499_/X (sg13g2_and2_1)
      0.188    7.158 v _25500_/Y (sg13g2_nand4_1)
      0.238    7.397 ^ _25507_/Y (sg13g2_a22oi_1)
      0.100    7.497 v _25508_/Y (sg13g2_nor2_1)
               0.578   slack (MET)

The global route of run 17 is summarized below from its overflow report.

.. code-block:: text

   channel above u_bank_l2.u_macro                   502
   channel above u_bank_s0.u_macro                   325
   channel above u_corner_turn.g_tile\[0\].u_tile.u_macro      241
   all channels                                     1180
   whole core                                       2868
   worst_slack_max 0.319

5 Open Points
=============

The channels still overflow, so the requirement of no overflow in the
channels is not met. Of the 689 nets that leave the channel above
``u_bank_l2`` in run 17, 317 join logic cells that the placement put into
the channel, mostly the engine's bank capture registers, block scaler and
butterfly, to cells outside it. Another 204 carry write data, addresses and
enables into the macros, and 109 carry read data to capture registers
outside the channel. The memory test's broadcast takes 18, tie cell outputs
15, the scan enable 8, the new miss bits 7, the resets 4 and the ideal clock
1. The overflow report names the same nets, with ``u_engine.write_even``,
``u_engine.write_odd`` and ``u_engine.bank_capture`` at the mouths of the
channels above ``u_bank_l2`` and ``u_bank_s0``.

Each channel holds one bank pair of the engine, and the engine's even and
odd write registers reach all four pairs. A pair alone therefore needs
about 274 wires through its channel, 128 for read data, 128 for write data
and 18 for two 6-bit addresses and their enables. The channel above
``u_bank_l2`` holds banks 6 and 7, whose captured words also feed the drain
to the look buffer. The macros block Metal1 to Metal4, so wires leave a
channel only through its ends. A mouth 100 um high offers 238 tracks on
each of Metal3 and Metal5, 321 after the layer adjustments of the global
route, so the pair's buses alone take 85% of it before the logic in the
channel adds its nets.

The next step is a region for each bank channel that holds only the cells
that serve its pair alone, which are its capture registers, its address and
enable registers and the wrappers' compare. It would be sized and filled as
the exponent store's region, with the repair cells joining it before
legalization. It keeps the block scaler and butterfly out of the channels,
which would bring the nets that leave a channel from about 690 towards the
pair's 274 and the broadcast nets. If the mouths still overflow then, the
bank channels need to grow from 100 um to about 130 um, about 418 tracks
after adjustment, which lowers the column's base by about 120 um. Run 10
capped the cell density of the whole channels and so pushed the capture
registers away from the macros, which a region holding the capture
registers themselves avoids.

The layout of run 17 is shown below, with the supply nets left out.

.. image:: img/place_17.png
   :width: 500
