.. ============================================================================
.. closure_6.rst : run 49, the layout of release 1.6
.. ============================================================================

===============================
Run Record: Closure of Run 49
===============================

1 Run
=====

Run 49 synthesized the RTL of commit c43d970, in which the engine's bank
write data load only with a write (power record Power of Release 1.6, Run
49, against Release 1.5, section 1), and was built from synthesis to GDS
with the flow and settings of run 48 (closure record Closure of the
Clock-Gated 125 MHz Part), 5 threads, on the outline, macro placement,
pins, taps, grid and spare grid of release 1.4. Three builds of it, in the
working tree and in two clean checkouts, gave the same DEF (MD5
be1a1a16). Synthesis gave 29,621 cells, of which 6,768 registers, and an
area of 1,663,351 um2; the sign-off counts 29,607 cells.

=============================  ===============  ===============
Figure, flow's own estimate    Run 48           Run 49
=============================  ===============  ===============
Setup after placement          --               +0.017 ns
Setup, hold after the tree     --               +0.208, +0.083 ns
Global route overflow          82 edges         94 edges
Setup, hold, final             +0.134, +0.067   +0.144, +0.063
Router markers, antenna nets   0, 0             0, 0
Cell area                      806,278 um2      808,351 um2
Hold buffers                   1,169 (1.54%)    1,428 (1.74%)
Spare cells                    1,067 in 45      1,067 in 45
                               clusters         clusters
=============================  ===============  ===============

.. image:: img/route_49.png
   :width: 320
   :alt: Routed layout of run 49

2 Sign-off Timing
=================

The sign-off's timing on its own parasitics (``signoff run
signoff/matadi_125.toml --only slack,electrical,clocks``): slack 84 of 84,
electrical 37 of 37, clocks 32 of 32 passed. The worst paths by mode:

=========  ====================  ==============================================================
Mode       Slack                 Worst path
=========  ====================  ==============================================================
func,      setup +0.232 ns,      ``u_corner_turn.g_tile[0].u_tile.u_macro/A_DOUT[52]`` to
bist       slow                  ``bist_miss[6]``, the macro-read budget
func,      hold +0.092 ns,       ``u_engine.g_bank[5].engine_addr[0]`` to
bist       fast                  ``u_bank_l1.u_macro/A_ADDR[0]``
all        removal +0.074 ns,    ``rst_n`` to ``u_reset_ready_aw.stage[1]``
           fast
shift,     setup +23.093 ns,     ``rst_n`` to ``u_engine.u_gate_tile_read.u_cell/GATE``
capture    slow
shift,     hold +0.092 ns,       as func
capture    fast
=========  ====================  ==============================================================

The 115 MHz limits on the same layout give setup +0.927 ns (record Sign-off
and Release Runs of Release 1.6).

3 Clock Gates and Tree
======================

``make enable-paths``: every one of the 72 gates timed in func and
capture at placement and after the tree, none under 0.30 ns.

================  ==========================  ==========================
Stage             func                        capture
================  ==========================  ==========================
Placement         +1.211 ns, look buffer's    +23.705 ns
                  skid gate 3
After the tree    +1.326 ns                   +22.430 ns
================  ==========================  ==========================

``make clock-levels REPORT_STAGE=8_final``: 6,689 sinks, 1,753 cells on
the core clock tree, register arrival 2.309 to 2.444 ns at slow, sinks at 8
to 12 levels, the deepest through one clock gate and 10 tree buffers. The
own skew check gives 0.334 ns at slow and 0.240 ns at fast, the limit
being 0.6 ns. ``make gate-latency`` on run 49 read the gates' lead on
their registers' mean arrival as 0.382 to 1.041 ns at slow; the command
writes the table into ``flow/gate_latency.tcl``, and that file was put
back to run 42's table, which the layout is built with.

4 Reset Path
============

The own reset path check on the slow parasitics of the sign-off: +0.060,
+0.048 and +0.040 ns to ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready``, above the specification's +0.015 ns and below the aim of
+0.100 ns. No attempt on the aim was made in this run.

5 Not Done
==========

* The gate latency table stays run 42's.
* The reset path stays under its aim of +0.100 ns.
* The spare cells stand in 45 clusters, one fewer than release 1.4's 46,
  for the cause of the earlier closure record, section 5.
