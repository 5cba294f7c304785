.. ============================================================================
.. ir_3.rst : tap currents and drop maps of release 1.3 at slow and typical
.. ============================================================================

=====================================================
Run Record: Tap Currents and Drop Maps of Release 1.3
=====================================================

1 Corner of the Load
====================

The locked limits now name the slow corner, slow_1p08V_125C, for the power
and ir checks, since the specification states its targets at slow, 1.08 V,
125 C. The limit stays 2% on each rail, 21.6 mV of 1.08 V. Each macro's
load at full access rate is taken from that corner's Liberty: the largest
energy of an enabled state on ``A_CLK`` (the write-through state), one
access per 115 MHz cycle, times 1.25. ``scripts/macro_power.py`` prints the
values, which the sign-off configuration holds and explains. The following
table gives them beside those of the typical Liberty, which the earlier
releases used.

=====================================  =======  ===============  ================
Macro                                  Count    Slow, mW each    Typical, mW each
=====================================  =======  ===============  ================
``RM_IHPSG13_1P_512x64_c2_bm_bist``    4        10.26            13.14
``RM_IHPSG13_1P_64x64_c2_bm_bist``     8        6.76             8.17
``RM_IHPSG13_1P_256x32_c2_bm_bist``    2        4.36             5.42
All macros, total                      14       103.87           128.74
=====================================  =======  ===============  ================

The macros' access energy is about a fifth lower at 1.08 V, so the slow
load is the smaller one, although the cells leak more at 125 C.

2 Slow Corner, Sign-Off
=======================

The full sign-off run of run 32 with ``--record`` (record Full Sign-Off of
Release 1.3) gave the figures below, and ``make ir-report`` read the tap
currents and drew the maps from the same run folder.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1043 s
   PASS  ir           2 of 2 items passed, 1347 s
   power total  137.4 mW on the run test=workload, mode func, corner slow_1p08V_125C
   drop/VDD     0.87417 % (at most 2), 9.44 mV at u_bank_s3.u_macro (1387.28, 1194.51)
   drop/VSS     0.89583 % (at most 2), 9.67 mV at u_bank_s3.u_macro (1387.28, 1171.78)

3 Typical Corner, for Comparison
================================

``make ir-typical`` runs the power and ir checks alone on run-time copies of
the limits and the configuration, with the typical corner and the macros'
power from the typical Liberty, into ``build/ir_typical``. It read the same
final DEF (sha256 e3291cef0fdf) and gave SIGNOFF PARTIAL with both checks
passed. The following table gives both runs, as ``scripts/ir_report.py``
read them.

====================  ==================  ==================  ==========  ==========
Tap or figure         VDD, slow           VSS, slow           VDD, typ    VSS, typ
                      (sign-off)          (sign-off)
====================  ==================  ==================  ==========  ==========
B1                    18.67 mA            20.35 mA            20.23 mA    22.07 mA
B2                    26.14 mA            27.97 mA            28.19 mA    30.19 mA
B3                    29.53 mA            32.00 mA            31.79 mA    34.49 mA
L1                    19.39 mA            17.48 mA            21.10 mA    19.05 mA
L2                    33.48 mA            29.40 mA            37.16 mA    32.65 mA
All five taps         127.21 mA           127.20 mA           138.47 mA   138.45 mA
Load                  137.38 mW           137.38 mW           166.15 mW   166.15 mW
Supply                1.080 V             1.080 V             1.200 V     1.200 V
Worst drop            9.44 mV             9.67 mV             10.13 mV    10.68 mV
Share of the supply   0.874%              0.896%              0.844%      0.890%
====================  ==================  ==================  ==========  ==========

At slow the worst drop on both rails lies at the bank macro ``u_bank_s3`` at
the top of the bank column, the macro furthest from the bottom taps. At
typical the worst VSS drop lies at the corner-turn macro of tile 3 at the
top of the arm, as in earlier releases. Tap L2 carries the largest current
on VDD at both corners, about 26% of it, as the nearest tap to the arm. The
sign-off drop leaves 11.9 mV of the limit on VSS, the worse rail.

4 Drop Maps
===========

The maps give the worst drop in each 8 um square of the die at the slow
corner, on VDD and then on VSS. The colour runs from dark blue at 0 to
yellow at 24 mV, as the bar at the right shows with a mark every 4 mV, so
the slow limit of 21.6 mV lies just below the top of the bar. Grey squares
hold no cell pin of the rail, and the white squares are the taps.

.. image:: img/ir_vdd_32.png
   :width: 300
   :alt: VDD drop map of run 32, slow

.. image:: img/ir_vss_32.png
   :width: 300
   :alt: VSS drop map of run 32, slow

5 Not Checked
=============

The drop was not taken at the fast corner. The macros' loads are fixed
powers from their Liberty, not simulated, and the map's scale was not
changed to the slow limit.
