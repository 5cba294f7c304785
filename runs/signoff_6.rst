.. ============================================================================
.. signoff_6.rst : full sign-off of the 125 MHz grade, both configurations
.. ============================================================================

=====================================================
Run Record: Full Sign-Off of the 125 MHz Grade
=====================================================

1 Runs
======

Run 42 is the layout of the 125 MHz grade (record Closure of the 125 MHz
Grade). It was judged by two full sign-off runs with ``--record``, started
side by side on the same final files with six jobs each, on the files of
commit 51a5a63:

.. code-block:: text

   signoff run signoff/matadi_125.toml --record -j 6 --out build/signoff_full
   signoff run signoff/matadi.toml --record -j 6 --out build/signoff_full_115

Both ended with SIGNOFF PASS, 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable (``--record`` writes and does not
compare), and wrote their 14 figures to ``runs/signoff.csv`` under
``matadi_125`` and ``matadi``. Each took about 60 minutes beside the other
and the own checks; DRC ran all 862 of the kit's rules. The lines of the
125 MHz run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  crossings    8 of 8 items passed, 857 s
   PASS  bench        16 of 16 items passed, 919 s
   PASS  grid         7 of 7 items passed, 958 s
   PASS  lvs          12 of 12 items passed, 1386 s
   PASS  electrical   37 of 37 items passed, 1392 s
   PASS  parasitics   3 of 3 items passed, 1393 s
   PASS  power        4 of 4 items passed, 1397 s
   PASS  coverage     3 of 3 items passed, 1398 s
   PASS  slack        84 of 84 items passed, 1401 s
   PASS  corners      18 of 18 items passed, 1402 s
   PASS  routing      6 of 6 items passed, 1457 s
   PASS  macros       15 of 15 items passed, 1862 s
   PASS  rtl          7 of 7 items passed, 1913 s
   PASS  exceptions   3 of 3 items passed, 2146 s
   PASS  constrained  33 of 33 items passed, 2146 s
   PASS  clocks       32 of 32 items passed, 2146 s
   PASS  sdc          39 of 39 items passed, 2148 s
   PASS  ir           2 of 2 items passed, 2154 s
   PASS  gatesim      24 of 24 items passed, 2550 s
   PASS  mutants      2 of 2 items passed, 3101 s
   PASS  drc          3 of 3 items passed, 3578 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matadi_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 115 MHz run gave the same verdict for every check.

2 Figures
=========

The following table gives the main figures of both runs beside those of run
32, the layout of release 1.3 (record Full Sign-Off of Release 1.3). The
drop and power at the IR load follow each configuration's access rate of
the macros (125 or 115 MHz).

====================================  ==============  ==============  ==============
Figure                                Run 32, 115     Run 42, 125     Run 42, 115
====================================  ==============  ==============  ==============
Setup slack, func and bist, slow      +0.524 ns       +0.167 ns       +0.862 ns
Setup slack, shift and capture        +21.864 ns      +22.453 ns      +22.453 ns
Hold slack, every mode, fast          +0.063 ns       +0.068 ns       +0.068 ns
Static drop, VDD, slow                9.44 mV         10.29 mV        9.47 mV
Static drop, VSS, slow                9.67 mV         10.55 mV        9.70 mV
Power at the IR load, slow            137.4 mW        149.9 mW        137.8 mW
SRAM power at the IR load             110.9 mW        120.6 mW        110.9 mW
Synthesized cells                     31,636          31,797          31,797
Placed cells, fill left out           51,027          50,595          50,595
Cell area, macros left out            826,762 um2     823,638 um2     823,638 um2
Wire length                           3,605,657 um    3,867,863 um    3,867,863 um
Clock latency, skew (sign-off)        not recorded    2.028, 0.216    2.028, 0.216
Timed endpoints                       68,517          68,745          68,745
Excepted endpoints                    8               8               8
Mutants, all and control              28/30, 19/20    28/30, 19/20    28/30, 19/20
DRC, LVS, router markers              0, clean, 0     0, clean, 0     0, clean, 0
====================================  ==============  ==============  ==============

The placed cells and cell area of run 42 include the 1,090 spare cells
(9,914 um2). The clock latency and skew are the sign-off's figures at slow,
in ns.

Worst path of each mode and check in the 125 MHz run, from its timing
reports (``scripts/path_summary.py``):

.. code-block:: text

   func setup clk 0.167 register u_corner_turn.g_tile[3].u_tile.u_macro -> u_corner_turn.g_tile[3].u_tile.bist_miss[7]
   func setup asynchronous 0.514 recovery rst_n -> u_reset_core.stage[1]
   func setup path delay 2.616 register s_axi_aresetn -> u_reset_axi_in_core.stage[1]
   func setup s_axi_aclk 4.688 register u_registers.read_seen -> u_axi.s_axi_rdata[20]
   func hold asynchronous 0.068 removal rst_n -> u_reset_ready_aw.stage[1]
   func hold clk 0.089 register u_look_buffer.macro_din[15] -> u_look_buffer.g_out[1].u_out.u_macro
   func hold s_axi_aclk 0.115 register s_axi_wdata[9] -> u_axi.write_data[9]
   shift setup asynchronous 22.453 recovery rst_n -> u_corner_turn.write_enable[3]
   shift setup clk 26.796 register u_mbist.mbist_fail -> mbist_fail
   shift setup s_axi_aclk 28.325 register s_axi_bready -> u_axi.s_axi_bvalid
   shift hold asynchronous 0.068 removal rst_n -> u_reset_ready_aw.stage[1]
   shift hold clk 0.089 register u_look_buffer.macro_din[15] -> u_look_buffer.g_out[1].u_out.u_macro
   shift hold s_axi_aclk 0.115 register s_axi_wdata[9] -> u_axi.write_data[9]

3 Own Checks, Hand-Off and Reports
==================================

``make own-checks`` ran on run 42's final database and DEF after the
parasitics of the 125 MHz run had been written, so the reset path check
read the sign-off's slow parasitics. Every check passed:

.. code-block:: text

   scan_shift: PASS 16 chains shift the pattern at their listed length
   reset_x: PASS no control output unknown after reset (RTL and netlist)
   bist_netlist: PASS clean run
   bist_netlist: PASS fault run (word 300, bit 40 of tile macro 2 stuck at 0)
   utilization: PASS 0.5323 within 0.525 to 0.535
   clock_skew: PASS corner slow skew 0.323 ns, limit 0.600 ns
   clock_skew: PASS corner fast skew 0.228 ns, limit 0.600 ns
   hold_buffers: PASS 1.17% of the cell area, under 10%
   reset_path: PASS rst_n to s_axi_awready through its ready flag, slack 0.065 ns
   reset_path: PASS rst_n to s_axi_wready through its ready flag, slack 0.031 ns
   reset_path: PASS rst_n to s_axi_arready through its ready flag, slack 0.015 ns
   reset_path: PASS rst_n through the cleared AXI registers to u_axi.s_axi_rdata[20]$_DFFE_PN0P_/D, slack 7.810 ns

``make own-checks-bad`` on the same layout failed every bad input with its
fault: a scan enable tied low in chain 5, ``in_ready`` cut off its driver,
a clean BIST run with a planted fault and a fault run without one, a low
utilization, the placed design without a tree, a hold-heavy DEF, an
assertion of ``rst_n`` 16 ns after the edge, and two broken drop reports. ``make check-spares check-spares-bad`` on run 42's
placement passed on the layout and failed on each of its three bad inputs,
the cluster moved into a channel with ``FAULT place`` and ``FAULT
distance`` (1,258 um, 100 um at most).

``make handoff`` wrote the views of run 42 at 125 MHz, one corner a
session, and checked them: the 24 comparisons of the Liberty views with
flat timing (four modes, three corners, with the views' own conditions and
with the sign-off's drivers) passed within 5 ps, the LEF check passed, and
the SPEF check passed at slow, typical and fast against the sign-off's
extraction (48,466 nets, totals within 1.4%).

``make capture-paths`` and ``make ir-report`` read the 125 MHz run:

.. code-block:: text

   capture_paths: slow  max  clk to s_axi_aclk              36.568 ns  register  u_registers.read_seen -> u_axi.s_axi_rdata[20]
   capture_paths: slow  max  s_axi_aclk to clk              33.871 ns  register  u_axi.write_address[3] -> u_queue.entry[3][24]
   capture_paths: slow  max  s_axi_aresetn to clear pins    25.749 ns  recovery  s_axi_aresetn -> u_axi.s_axi_rdata[27]
   capture_paths: slow  max  rst_n to clear pins            22.348 ns  recovery  rst_n -> u_corner_turn.write_enable[3]
   capture_paths: fast  min  clk to s_axi_aclk               0.205 ns  register  u_registers.read_data[3] -> u_axi.s_axi_rdata[3]
   capture_paths: fast  min  s_axi_aclk to clk               0.193 ns  register  u_axi.read_address[2] -> u_registers.read_data[7]
   capture_paths: fast  min  s_axi_aresetn to clear pins     0.338 ns  removal   s_axi_aresetn -> u_reset_axi_in_core.stage[0]
   capture_paths: fast  min  rst_n to clear pins             0.044 ns  removal   rst_n -> u_reset_ready_aw.stage[1]
   ir_report: load 149.85 mW on test=workload, mode func, corner slow_1p08V_125C, supply 1.080 V, 138.75 mA
   VDD: worst drop 10.29 mV (0.953%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.08 mV over 165194 pins
   VDD: taps B1 20.34, B2 28.49, B3 32.27, L1 21.17, L2 36.49 mA
   VSS: worst drop 10.55 mV (0.977%) at u_bank_s3.u_macro (1387.3, 1171.8), mean 7.64 mV over 165180 pins
   VSS: taps B1 22.19, B2 30.48, B3 34.95, L1 19.07, L2 32.06 mA

The register suffixes are cut from the capture paths, and the tap lines are
gathered from the report's one line a tap.

``make ir-typical`` took the same workload at the typical corner with the
macros' power from the typical Liberty at 125 MHz, for comparison only:
11.04 mV on VDD and 11.63 mV on VSS (0.92% and 0.97% of 1.2 V) at
181.09 mW.

4 Not Checked
=============

The 115 MHz run judges the same files at the 115 MHz periods; the own
checks, the hand-off and the reports were run at 125 MHz only, apart from
the reset path, which has no 115 MHz figure here. Run 41 passed the full
sign-off of ``signoff/matadi_125.toml`` too (setup +0.153 ns, hold
+0.068 ns); its 115 MHz run was stopped during DRC when run 42 replaced it.
