.. ============================================================================
.. power_2.rst : power of release 1.6 against release 1.5
.. ============================================================================

=====================================================
Run Record: Power of Release 1.6 against Release 1.5
=====================================================

1 Runs
======

Release 1.6 is run 48, the clock-gated RTL of commit 9ee355d in a new
layout (record ``closure_5.rst``). Its power was measured with ``make
power`` on the files of commit e86ad9f, on the routed netlist of run 48
with the sign-off's parasitics of that layout from the timing run
``signoff run signoff/matadi_125.toml --only slack,electrical,clocks``, in
the three scenarios and at the two corners of the baseline, record
``power_1.rst``, whose method and windows it repeats unchanged:

.. code-block:: text

   make power SIGNOFF_DIR=build/s48_timing CHECK_THREADS=4

Every pin had activity in every run (156,624 pins, against 163,127 in the
baseline's larger netlist), the parasitics matched the netlist net for
net, and each bench run ended with its pass line. The macros' clock edges
were counted by access state as in the baseline, and the counts are the
same in both releases for every macro and scenario, since the function is
the same. ``make power-bad`` refused its three bad inputs on run 45's
measurement, as in the baseline.

2 Targets
=========

The following table gives the targets of release 1.6 against the
baseline, with standard-cell power taken as all but the macros.

==================================  ==============  =======================================  ========
Figure                              Target          Release 1.5 to 1.6, typical (slow)       Verdict
==================================  ==============  =======================================  ========
Standard cells, idle                50% lower       15.997 to 7.712 mW, -51.8% (-51.4%)      met
Standard cells, mission             15% lower       26.674 to 20.662 mW, -22.5% (-21.7%)     met
Macros, mission                     not higher      18.249 to 18.250 mW (17.909 to 17.911)   missed
                                                                                             by
                                                                                             0.001 mW
Macros, idle                        not higher      0.002 to 0.002 mW (0.014 to 0.014)       met
IR load, engine                     not lower       12.215 to 12.009 mW, -1.7% (-1.3%)       missed
IR load, window unit                not lower       2.309 to 2.001 mW, -13.3% (-14.5%)       missed
==================================  ==============  =======================================  ========

The macros' internal power is the same in both releases, 18.185 mW in the
mission run at typical, from the same access counts. The 0.001 mW is the
switching power of the nets that the macros' outputs drive, whose wires
are those of the new layout.

In the IR load the registers of the butterflies and of the window unit
are clocked as often in both releases, but for 82 cycles, and the window
unit's registers change state exactly as often. The following lines count
the toggles of their clock and output pins over the window.

.. code-block:: text

   butterfly    flops 400/400 clock toggles 78598800 78533200 output toggles 15354311 16892694
   window unit  flops 151/151 clock toggles 29671047 29646283 output toggles 6717384 6717384

Each clock pin toggles 164 times fewer in release 1.6, 82 cycles in which
its gate was shut; where in the run those cycles fall was not read. The
butterflies' outputs toggle more in release 1.6, since the engine's write
data and held result now load in every stress cycle. The load is
therefore not weaker. Its figure is lower because the cells are fewer: the
gated registers lost their hold multiplexers, and the window unit has
fewer repair buffers in the new layout. Raising the figure would need
activity that the function does not have, so no attempt was made, and
both rows stay open.

3 Attempts on the Idle Target
=============================

Two clock trees were measured on the same placement. The first met every
other figure and missed the idle target, and the second changed only the
clock tree's slew aim and leaf span; the later runs changed only the ready
flags' clock.

====  ===========================================  ================  ==============
Run   Change                                       Idle, typical     Change against
                                                                     release 1.5
====  ===========================================  ================  ==============
43    Clock gates of the specification, section    8.792 mW          -45.0%
      12, and the flow's tree settings
45    Tree's slew aim 0.15 ns, leaf span 150 um    7.707 mW          -51.8%
48    Run 45 with the ready flags' clock mended    7.712 mW          -51.8%
====  ===========================================  ================  ==============

Each figure was read with its own layout's sign-off parasitics. In run 43
the clock network drew 5.20 mW of the idle block's 8.79 mW; the closure
record gives the tree's shape and the cause.

4 Power by Group
================

The following tables give each scenario's power by group, as in the
baseline record.

Mission:

======================  ========  ========  ========  ========  ========  ========
mW                       1.5 typ   1.6 typ    Change  1.5 slow  1.6 slow    Change
======================  ========  ========  ========  ========  ========  ========
Total                     44.923    38.913    -13.4%    39.984    35.188    -12.0%
Standard cells            26.674    20.662    -22.5%    22.075    17.278    -21.7%
Macros                    18.249    18.250     +0.0%    17.909    17.911     +0.0%
Clock network              7.674     5.609    -26.9%     6.218     4.590    -26.2%
Registers                 11.744     8.504    -27.6%     9.709     7.146    -26.4%
Combinational              7.246     6.539     -9.8%     6.104     5.499     -9.9%
Cell leakage               0.010     0.010        --     0.044     0.043        --
======================  ========  ========  ========  ========  ========  ========

Idle:

======================  ========  ========  ========  ========  ========  ========
mW                       1.5 typ   1.6 typ    Change  1.5 slow  1.6 slow    Change
======================  ========  ========  ========  ========  ========  ========
Total                     15.999     7.714    -51.8%    12.886     6.269    -51.3%
Standard cells            15.997     7.712    -51.8%    12.871     6.255    -51.4%
Macros                     0.002     0.002        --     0.014     0.014        --
Clock network              7.669     4.144    -46.0%     6.214     3.391    -45.4%
Registers                  8.318     3.558    -57.2%     6.617     2.825    -57.3%
Combinational              0.000     0.000        --     0.000     0.000        --
Cell leakage               0.010     0.009        --     0.040     0.039        --
======================  ========  ========  ========  ========  ========  ========

IR load:

======================  ========  ========  ========  ========  ========  ========
mW                       1.5 typ   1.6 typ    Change  1.5 slow  1.6 slow    Change
======================  ========  ========  ========  ========  ========  ========
Total                     47.819    48.115     +0.6%    42.609    46.198     +8.4%
Standard cells            28.853    26.546     -8.0%    23.939    22.229     -7.1%
Macros                    18.967    21.569    +13.7%    18.671    23.969    +28.4%
Clock network              7.674     6.294    -18.0%     6.218     5.150    -17.2%
Registers                 12.379    10.527    -15.0%    10.290     8.870    -13.8%
Combinational              8.789     9.715    +10.5%     7.387     8.167    +10.6%
Cell leakage               0.010     0.010        --     0.044     0.043        --
======================  ========  ========  ========  ========  ========  ========

The IR load's macros draw more in release 1.6 (18.967 to 21.569 mW at
typical): the engine's write data now change in every stress cycle, so the
banks' data pins toggle more, with the same access counts.

5 Power by Unit
===============

The following table gives the power by unit at typical, by instance name,
as in the baseline record.

======================  ========  ========  ========  ========  ========  ========
mW, typical              Mission                Idle             IR load          
                             1.5       1.6       1.5       1.6       1.5       1.6
======================  ========  ========  ========  ========  ========  ========
u_engine                  10.435     8.939     5.065     2.212    12.215    12.009
u_corner_turn              2.889     2.509     0.602     0.196     2.930     2.551
u_exponents                0.223     0.218     0.174     0.173     0.227     0.223
u_look_buffer              2.790     1.899     1.551     0.644     2.795     1.918
u_bank_*                  15.089    15.089     0.170     0.169    15.763    18.364
u_queue                    0.386     0.050     0.386     0.050     0.386     0.050
u_registers                0.131     0.028     0.130     0.028     0.131     0.028
u_axi                      0.131     0.130     0.131     0.130     0.131     0.130
u_mbist                    0.155     0.073     0.146     0.068     0.155     0.077
u_reset_*, u_sync_*        0.030     0.030     0.030     0.030     0.030     0.030
clock tree buffers         7.614     5.441     7.610     4.010     7.614     6.111
repair buffers             3.563     3.160     0.001     0.001     3.938     5.168
unnamed cells              1.487     1.346     0.002     0.002     1.505     1.454
======================  ========  ========  ========  ========  ========  ========

6 Power for the Chip's Budget
=============================

At typical, release 1.6 draws 38.91 mW in the mission run, 7.71 mW idle
and 48.12 mW under the IR load, of which the macros draw 18.25, 0.002 and
21.57 mW. At slow the figures are 35.19, 6.27 and 46.20 mW. The integration
notes repeat them.

7 Not Measured
==============

The points of the baseline record's section 8 hold for release 1.6 too:
no glitch power, no fast corner, the macros' non-clock pins priced by the
duty of A_MEN, and the unknown nets of the idle run, 53.0% of its net
time (44.6% in the baseline), carrying no toggles. The sign-off's own power
figure of the IR load, with its fixed macro power, is in the sign-off
record.
