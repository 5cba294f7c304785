.. ============================================================================
.. power_3.rst : power of release 1.6 (run 49) against release 1.5
.. ============================================================================

==============================================================
Run Record: Power of Release 1.6, Run 49, against Release 1.5
==============================================================

1 Runs
======

Run 48 (power record Power of Release 1.6 against Release 1.5) met the
idle and mission targets, but its full sign-off with ``--record`` gave a
power figure of 151.76 mW for the IR load at slow, over the goal of at
most 149.7 mW in ``signoff/matadi_125.toml``, so the goals check failed.
The sign-off's figure was read again on run 48, rebuilt byte for byte
(DEF MD5 5236bf9c) with ``signoff run signoff/matadi_125.toml --only
power``: 151.76 mW, of which 125.80 mW in the macros (their fixed share
and their simulated pins) and 5.15 mW in the clock network.

The cause was the engine's bank write data, ``write_even`` and
``write_odd``. With CTRL.STRESS set their gate was open in every cycle,
so the 128 registers loaded in every cycle and drove the data pins of all
eight banks, which the macros' Liberty prices on every toggle. In the
ungated design they loaded only with a write. Commit c43d970 takes STRESS
off that gate alone (specification, section 12); every butterfly, the
window unit and the rest of the engine's pipeline keep it. Run 49 is that
RTL built from synthesis to GDS with the flow of run 48 (closure record
Closure of Run 49).

========  ====================================  ==============  ==============
Run       Change                                Sign-off        Of which
                                                power_mw, slow  macros (mW)
========  ====================================  ==============  ==============
48        Clock-gated RTL, write data under     151.76          125.80
          STRESS
49        Write data load only with a write     145.03          120.51
========  ====================================  ==============  ==============

Run 49's figure comes from the same run 48 command on run 49 in the
working tree and was repeated exactly by the full sign-off of a clean
checkout (record Sign-off and Release Runs of Release 1.6).

The power of run 49 was measured with ``make power SIGNOFF_DIR=...
CHECK_THREADS=4`` on the routed netlist of run 49 with the parasitics of
its sign-off timing run, in the scenarios and windows of the baseline
record (Power Baseline of Release 1.5), unchanged. Every pin had activity
in every run, the parasitics matched the netlist's 46,929 nets, and each
bench run ended with its pass line.

2 Targets
=========

Standard-cell power is all but the macros. Release 1.5's figures are the
baseline record's; the window unit's is that of the power record of run
48, whose instance list was not kept.

==================================  ==============  =======================================  ========
Figure                              Target          Release 1.5 to 1.6, typical (slow)       Verdict
==================================  ==============  =======================================  ========
Standard cells, idle                50% lower       15.997 to 7.969 mW, -50.2% (-49.8%)      met
Standard cells, mission             15% lower       26.674 to 21.315 mW, -20.1% (-19.2%)     met
Macros, mission                     not higher      18.249 to 18.252 mW (17.909 to 17.912)   missed
                                                                                             by
                                                                                             0.003 mW
Macros, idle                        not higher      0.002 to 0.002 mW (0.014 to 0.014)       met
Macros, IR load                     --              18.967 to 18.970 mW (18.671 to 18.673)   --
IR load, engine                     not lower       12.215 to 11.672 mW, -4.4%               missed
IR load, window unit                not lower       2.309 to 2.078 mW, -10.0%                missed
Sign-off power_mw, IR load, slow    149.7 mW        145.03 mW                                met
                                    at most
Cycles per range bin                1,972           1,972                                    met
==================================  ==============  =======================================  ========

The window unit's figure sums the cells whose instance names begin with
``u_engine.u_window_unit``; the prefix by which the run 48 and baseline
figures were summed was not read again. The idle target is met at typical,
where it is set, by 0.2 points; at slow the drop is 49.8%.

The macros draw the same internal power in both releases from the same
access counts. The 0.003 mW is the switching power of the nets that the
macros' outputs drive, whose wires are those of the new layout; it would
take the old wires to remove it, and no attempt was made.

The engine and the window unit are clocked in every cycle of the IR load
in both releases, as their clock pins' toggle counts in the run 48 record
show. Their power is lower because their cells are fewer: the gated
registers lost their hold multiplexers and the units have fewer repair
buffers. Run 49 is 0.34 mW lower in the engine than run 48, since its 128
write-data registers now load only with a write. Raising either figure
would need activity that the function does not have or added cells, so no
attempt was made. The two rows conflict with the sign-off goal through the
write data: with STRESS on their gate the engine drew more and the
sign-off's figure missed its goal.

3 Power by Group
================

=============================  ============  ============  ============  ============  ============  ============
mW                             Mission typ   Mission slow  Idle typ      Idle slow     IR load typ   IR load slow
=============================  ============  ============  ============  ============  ============  ============
Total                          39.567        35.746        7.971         6.470         43.880        39.500
Standard cells                 21.315        17.834        7.969         6.456         24.910        20.827
Clock network                  5.871         4.798         4.390         3.586         6.456         5.271
Registers                      8.446         7.092         3.569         2.831         9.993         8.414
Combinational                  6.987         5.902         0.000         0.000         8.450         7.099
Macros                         18.252        17.912        0.002         0.014         18.970        18.673
Cell leakage                   0.010         0.043         0.009         0.039         0.010         0.043
=============================  ============  ============  ============  ============  ============  ============

Against release 1.5 the IR load's total at typical fell from 47.819 to
43.880 mW and its standard cells from 28.853 to 24.910 mW.

4 Power by Unit
===============

By instance name, at typical.

======================  ========  ========  ========  ========  ========  ========
mW, typical              Mission                Idle             IR load
                             1.5       1.6       1.5       1.6       1.5       1.6
======================  ========  ========  ========  ========  ========  ========
u_engine                  10.435     9.042     5.065     2.220    12.215    11.672
u_corner_turn              2.889     2.509     0.602     0.196     2.930     2.568
u_exponents                0.223     0.227     0.174     0.174     0.227     0.228
u_look_buffer              2.790     1.892     1.551     0.647     2.795     1.897
u_bank_*                  15.089    15.091     0.170     0.170    15.763    15.765
u_queue                    0.386     0.052     0.386     0.050     0.386     0.052
u_registers                0.131     0.028     0.130     0.028     0.131     0.028
u_axi                      0.131     0.130     0.131     0.130     0.131     0.130
u_mbist                    0.155     0.076     0.146     0.068     0.155     0.076
u_reset_*, u_sync_*        0.030     0.030     0.030     0.030     0.030     0.030
clock tree buffers         7.614     5.703     7.610     4.255     7.614     6.274
repair buffers             3.563     3.403     0.001     0.001     3.938     3.709
unnamed cells              1.487     1.385     0.002     0.002     1.505     1.450
======================  ========  ========  ========  ========  ========  ========

5 Power for the Chip's Budget
=============================

At typical, release 1.6 draws 39.57 mW in the mission run, 7.97 mW idle
and 43.88 mW under the IR load, of which the macros draw 18.25, 0.002 and
18.97 mW. At slow the figures are 35.75, 6.47 and 39.50 mW. The
integration notes repeat them.

6 Not Measured
==============

The points of the baseline record's section 8 hold: no glitch power, no
fast corner, the macros' non-clock pins priced by the duty of A_MEN, and
the unknown nets of the idle run, 52.9% of its net time, carrying no
toggles. The slow-corner figures of the engine and the window unit in the
baseline were not read again.
