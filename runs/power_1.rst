.. ============================================================================
.. power_1.rst : power of release 1.5 by group and unit
.. ============================================================================

==================================================
Run Record: Power of Release 1.5 by Group and Unit
==================================================

1 Method
========

The routed netlist of release 1.5 (revision 2 of the 125 MHz part, MD5
d01ee20088d4f7c1b4a98aab1363c51a) was simulated with the kit's cell and
SRAM models, without delays, at a clk period of 8.0 ns, and its activity was
analysed with the parasitics of that layout's sign-off run at the typical
corner (typ_1p20V_25C, 1.20 V, 25 C) and at the slow corner
(slow_1p08V_125C, 1.08 V, 125 C). ``make power`` runs three scenarios:

=========  ==================================================================
Scenario   Stimulus and window
=========  ==================================================================
mission    ``+test=workload`` of the testbench from vectors that
           ``model/gen_cases.py --mission`` writes into the build folder,
           with CTRL.ENABLE alone (CTRL.STRESS clear). Window from 112 ns,
           the falling edge before the release of the resets, to the end of
           the run.
idle       ``tb/power_idle_tb.sv``: out of reset, CTRL.ENABLE set, four
           entries pushed, STATUS read once with BUSY 0, then no input, no
           AXI access and ``out_ready`` high. Window of 10,000 clk cycles
           from 3,200 ns, after that read.
IR load    ``+test=workload`` from ``tests/cases``, with CTRL.STRESS set, the
           sign-off's power workload. Same window as the mission run.
=========  ==================================================================

The simulator writes SAIF with the nets of the block's top scope only. The
analysis reads SAIF by pin name, so that file alone annotates the 251 port
pins. ``scripts/power_report.py`` therefore writes each instance's pins with
the activity of their nets. A ``/`` inside a flat instance name is written
with two escapes, which the analysis's SAIF reader takes.

The SRAM Liberty files hold internal power tables, but the clock pins'
energy depends on the joint state of A_MEN, A_WEN and A_REN at each edge,
which the duty of each pin does not give. ``tb/power_monitor.sv`` counts
every edge of A_CLK and A_BIST_CLK of each macro by that state, and each
count is priced with the Liberty energy of its state. The analysis prices
the other macro pins and the leakage. With the clock pins left to the
analysis, the macros of the mission run at typical came to 5.42 mW
against 18.25 mW with the counted edges.

2 Commands
==========

The runs were made with the following command. The netlist is ``build/eco/8_eco.v``, byte for byte that of the clone that built
the release, and the parasitics are those of that clone's sign-off run.

.. code-block:: text

   make -j2 power power-bad POWER_DIR=build/pwr_base POWER_NETLIST=build/eco/8_eco.v \
       POWER_PARASITICS=/var/cache/matadi/rel_c/build/signoff_eco/parasitics

Every net of the netlist with two or more connections had parasitics, and
no parasitic net was missing from the netlist (48,474 nets, both corners).
The testbench ended with ``BENCH PASS`` in the mission and IR load runs and
``POWER_IDLE PASS`` in the idle run.

3 Power by Group
================

The following table gives the power of each scenario and corner by group.
The clock network holds the tree buffers and clock gates with the
switching of the nets that they drive. The registers' row holds their
internal power, their clock pins included, and the switching of their
outputs. The macros' row holds their dynamic power and leakage, and the
leakage row that of the standard cells.

=====================  ========  ========  ========  ========  ========  ========
mW                     Mission   Mission   Idle      Idle      IR load   IR load
                       typ       slow      typ       slow      typ       slow
=====================  ========  ========  ========  ========  ========  ========
Total                  44.923    39.984    15.999    12.886    47.819    42.609
Standard cells         26.674    22.075    15.997    12.871    28.853    23.939
Macros                 18.249    17.909    0.002     0.014     18.967    18.671
Clock network          7.674     6.218     7.669     6.214     7.674     6.218
Registers              11.744    9.709     8.318     6.617     12.379    10.290
Combinational          7.246     6.104     0.000     0.000     8.789     7.387
Cell leakage           0.010     0.044     0.010     0.040     0.010     0.044
=====================  ========  ========  ========  ========  ========  ========

The macros' clock pins take 12.82 mW of the mission's macro power at
typical and 10.67 mW at slow. Of the 98,248 edges in the window, each bank
macro takes 9,216 to 12,288 reads and as many writes, and each corner-turn
macro 1,536 reads and 3,072 writes. An edge with A_MEN, A_WEN and A_REN low
costs no energy in the Liberty, so the idle macros draw only leakage. The
idle block draws almost all its power in the clock tree and the registers'
clock pins, and its clock network draws the same 7.67 mW at typical as in
the mission run.

4 Power by Unit
===============

Units are read from instance names, and each unit holds its macros. The
flat netlist names the registers, macros and tie cells of a unit by their
RTL path (``u_engine.``, ``u_bank_s0.``). Synthesis left 15,157 cells with a
name of digits, which are given in their own row, and the tree and repair
buffers have names of the layout flow.

=====================  ========  ========  ========  ========  ========  ========
mW                     Mission   Mission   Idle      Idle      IR load   IR load
                       typ       slow      typ       slow      typ       slow
=====================  ========  ========  ========  ========  ========  ========
u_engine               10.435    8.687     5.065     4.037     12.215    10.207
u_corner_turn          2.889     2.347     0.602     0.489     2.930     2.380
u_exponents            0.223     0.192     0.174     0.144     0.227     0.195
u_look_buffer          2.790     2.280     1.551     1.237     2.795     2.283
u_bank_s*, u_bank_l*   15.089    15.309    0.170     0.138     15.763    16.035
u_queue                0.386     0.307     0.386     0.307     0.386     0.307
u_registers            0.131     0.104     0.130     0.104     0.131     0.104
u_axi                  0.131     0.105     0.131     0.105     0.131     0.105
u_mbist                0.155     0.125     0.146     0.116     0.155     0.125
u_reset_*, u_sync_*    0.030     0.024     0.030     0.024     0.030     0.024
Clock tree buffers     7.614     6.177     7.610     6.173     7.614     6.177
Repair buffers         3.563     3.077     0.001     0.007     3.938     3.399
Spares                 0.000     0.000     0.000     0.000     0.000     0.000
Unnamed cells          1.487     1.251     0.002     0.007     1.505     1.267
Antenna diodes, other  0.000     0.000     0.000     0.000     0.000     0.000
=====================  ========  ========  ========  ========  ========  ========

The units add up to the total in every run, and the instances to the
analysis's own total with the counted clock edges added, within 0.01%.
Each unnamed cell was also traced forward through unnamed cells and repair
buffers to the named cells it feeds, and given the unit that most of them
belong to. So traced, 1.40 mW of the mission's 1.49 mW at typical falls to
u_engine and under 0.04 mW to each other unit. The report gives that column
beside the table above.

5 Activity
==========

Every pin of the analysis had simulated activity: 163,127 of 163,127 at
both corners in each run, where the check allows at most 1% without. The
following table gives the windows and the stream ports in them.

=====================================  =================  ===========
Figure                                 Mission, IR load   Idle
=====================================  =================  ===========
Window                                 785.988 us         80.000 us
clk edges in the window                98,248             10,000
Edges with an input sample accepted    12.51% (12,288)    0
Edges with ``out_valid`` high          13.17% (12,938)    0
Edges with a look sample taken         12.51% (12,288)    0
Net time unknown (X)                   1.91%, 1.78%       44.56%
Nets without a toggle                  13,905, 13,889     47,909
=====================================  =================  ===========

``out_valid`` is high without a transfer for 650 edges at the end of the
run, while the testbench holds the last look. In the idle run the
registers without a reset keep their unknown start value, since no data
reach them.

6 Bad Inputs
============

``make power-bad`` made the idle run's inputs bad three times, and each was
refused:

.. code-block:: text

   power_report: FAIL missing file build/pwr_base/bad/absent.saif
   power_report: FAIL build/pwr_base/bad/unparsed/analysis.log line 33: unparsed power line Combinational   n/a 0.000000e+00 ...
   power_report: FAULT 22.48% of pins unannotated, limit 1.00%

The last used a copy of the pin activity without the cells of u_engine.

7 Run Time
==========

The whole command took 4.5 minutes with two simulations side by side at
four threads each: 217 s for the mission run, 182 s for the IR load run and
22 s for the idle run. The parasitic check, analysis and report of one
corner took 10 to 19 s. A mission run without the monitors took 105 s
alone on a quieter machine.

8 Not Measured
==============

* Glitches: the simulation has no delays, so no glitch power is counted.
* The fast corner, and any corner's parasitics other than those given. The
  corners' SPEF files differ only in their capacitance unit.
* The macros' data, address and enable pins are priced by the analysis
  with the duty of A_MEN alone, not by the state at each toggle.
* The state of the unknown nets: their leakage is taken at the duty of
  their known time, and they carry no toggles.
* The new layout of release 1.6, and no power target of the specification
  was compared. The sign-off's IR load takes each macro at 1.25 times its
  full-rate write-through energy (112.9 mW for the 14 macros at slow),
  against 18.7 mW simulated here, and this run computed no drop.
