.. ============================================================================
.. ir_2.rst : tap currents and drop maps at typical and slow
.. ============================================================================

=====================================================
Run Record: Tap Currents and Drop Maps at Two Corners
=====================================================

1 Cause
=======

The first drop record read the drop files alone. It took the supply as a
fixed 1.2 V, gave the drop within 100 um of each tap, and said neither at
which corner the load was taken nor where on the die the drop lies. The
final layout has been rebuilt since, so the figures had to be taken again.

2 Fix
=====

``scripts/ir_report.py`` now reads the whole output folder of a sign-off run
that holds the power and ir checks. It takes the load, workload, mode and
corner from the power check's total in ``report.json``, the supply from the
solver's log, and the instance voltages and segment currents of each rail
from ``ir/``. It prints the worst drop on each rail, the current through
each tap, and the layout that the run read, and draws a map of each rail's
drop as a PNG. It fails on a missing file, on a header other than the
solver's, on a line that does not parse, and when the five taps of
``flow/taps.tcl`` carry more or less than 1% off the current that the load
draws, which would mean that the run's sources are not those taps.
``make ir-report-bad`` runs it on ``tests/cases/ir_report_bad``, whose VDD
voltage file ends in a cut line, and on an absent folder. It passes only
when both fail with their messages:

.. code-block:: text

   ir_report: FAIL tests/cases/ir_report_bad/ir/VDD.voltage.csv line 4: 5 fields, 6 expected
   ir_report: FAIL build/ir_dev/checks/ir_report_absent/report.json: missing

``make ir-slow`` writes a run-time copy of the sign-off configuration with
``corner = "slow_1p08V_125C"`` added under ``[power]``, runs only the power
and ir checks on it with 4 cores into its own folder, and reports that run.
No second configuration is kept in the repository.

Two faults were found on the way. The report at first required a GDS among
the run's inputs, which a run of the power and ir checks alone does not
read, so it failed on good inputs. It now names the DEF or database. The
first pair of runs read the layout whose DEF has the digest 892f56f8c8f4,
which the flow replaced while they ran, and their ``report.json`` named the
new DEF, since a run hashes its inputs as it ends. The report now hashes the
copy that the run read and prints a note when the two differ. Both runs were
repeated on the new layout. Their drops differ from those of the first pair
by 0.01 mV at most, and their currents by 0.02 mA at most.

3 Corner of the Load
====================

The sign-off configuration sets no ``[power]`` corner, and the command then
takes the kit's typical one, typ_1p20V_25C. Its power check reads the
typical Liberty and the typical parasitics, and the solver feeds VDD at
1.2 V. The run's report gives:

.. code-block:: text

   PASS  power        4 of 4 items passed, 269 s
   PASS  ir           2 of 2 items passed, 488 s
   power total  166.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD     0.84842 % (at most 2), 10.2 mV at u_bank_s3.u_macro (1387.28, 1194.51)
   drop/VSS     0.89175 % (at most 2), 10.7 mV at u_corner_turn.g_tile[3].u_tile.u_macro (402.32, 2108.07)

The typical corner stays the sign-off corner because the specification
states its limit of 24 mV as 2% of the nominal 1.2 V, and the macro loads of
the configuration were derived from the typical Liberty. The slow run gives:

.. code-block:: text

   PASS  power        4 of 4 items passed, 279 s
   PASS  ir           2 of 2 items passed, 492 s
   power total  162.4 mW on the run test=workload, mode func, corner slow_1p08V_125C
   drop/VDD     1.0347 % (at most 2), 11.2 mV at u_bank_s3.u_macro (1387.28, 1194.51)
   drop/VSS     1.0805 % (at most 2), 11.7 mV at u_corner_turn.g_tile[3].u_tile.u_macro (402.32, 2108.07)

At slow the cells draw 26.6 mW against 32.3 mW at typical, but the macros
draw 135.8 mW against 134.0 mW, since the configuration adds the same
128.8 mW to them at every corner. At 1.08 V that is 8.5% more current in
all, and the drop rises by about 1 mV on each rail. Note that the command judges
the slow run against 2% of 1.08 V, which is 21.6 mV. The slow figures keep
the macro loads of the typical Liberty, so they are estimates.

4 Results
=========

``make ir-report`` on the typical run printed the following lines.

.. code-block:: text

   ir_report: run build/ir_dev/typ, layout build/flow/8_final.def sha256 bdf1b98332e1
   ir_report: load 166.27 mW on test=workload, mode func, corner typ_1p20V_25C, supply 1.200 V, 138.56 mA
   VDD: worst drop 10.18 mV (0.848%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 163764 pins
   VDD: tap L2 (3.00, 1766.34)   37.24 mA (26.9%)
   VDD: 138.56 mA through the five taps, 138.56 mA drawn
   VSS: worst drop 10.70 mV (0.892%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 7.63 mV over 163750 pins
   VSS: 138.56 mA through the five taps, 138.56 mA drawn

The typical run was made with ``signoff run signoff/matadi.toml --only
power,ir -j 4`` and the slow run with ``make ir-slow``, both at commit
0510d14, on the final layout whose DEF has the digest bdf1b98332e1. The
report lines were made by the script of commit 3d59324. The following table
gives the current through each tap and the worst drop on each rail. The
typical columns are the sign-off figures.

====================  ==================  ==================  ==========  ==========
Tap or figure         VDD, typical        VSS, typical        VDD, slow   VSS, slow
                      (sign-off)          (sign-off)
====================  ==================  ==================  ==========  ==========
B1                    20.19 mA            22.06 mA            21.68 mA    23.70 mA
B2                    28.08 mA            30.08 mA            30.39 mA    32.55 mA
B3                    31.84 mA            34.57 mA            34.71 mA    37.67 mA
L1                    21.21 mA            19.13 mA            23.01 mA    20.77 mA
L2                    37.24 mA            32.72 mA            40.58 mA    35.67 mA
All five taps         138.56 mA           138.56 mA           150.37 mA   150.36 mA
Load                  166.27 mW           166.27 mW           162.39 mW   162.39 mW
Worst drop            10.18 mV            10.70 mV            11.18 mV    11.67 mV
Share of the supply   0.848%              0.892%              1.035%      1.080%
Mean drop             7.07 mV             7.63 mV             7.68 mV     8.30 mV
====================  ==================  ==================  ==========  ==========

The figures before and after the rebuild of the layout, both at the sign-off
corner, are compared in the following table.

==========================  ======================  ======================
Figure                      Run 26, first record    Final layout, this run
==========================  ======================  ======================
Load                        165.7 mW                166.3 mW
Current through the taps    138.08 mA               138.56 mA
Worst drop, VDD             10.14 mV                10.18 mV
Worst drop, VSS             10.66 mV                10.70 mV
Largest tap current         37.11 mA (VDD, L2)      37.24 mA (VDD, L2)
==========================  ======================  ======================

5 Drop Maps
===========

Each map gives the worst drop in each 8 um square of the die at the sign-off
corner, with the colour running from dark blue at 0 to yellow at 24 mV, the
specification's limit, as the bar at the right shows with a mark every
4 mV. Grey squares hold no cell pin of the rail: the macros, whose supply
pins show as single points, and the notch. White squares are the taps. The
drop is least next to the bottom taps, 1.7 mV on VDD beside B1, and rises
towards the top of the bank column, where the worst VDD drop lies, and
towards the arm, where it stays between 7.9 and 9.5 mV on VDD. Nowhere does
it reach half of the limit. The maps were written by the following command,
from the typical run's folder.

.. code-block:: text

   make ir-report SIGNOFF_DIR=build/ir_dev/typ IR_PICTURE_DIR=runs/img

On the final signed-off layout they are made again by ``make signoff``
followed by ``make ir-report IR_PICTURE_DIR=runs/img``, and the slow figures
by ``make ir-slow``.

.. image:: img/ir_vdd.png
   :width: 300

.. image:: img/ir_vss.png
   :width: 300

6 Not Checked
=============

Only the power and ir checks ran on this layout, and the full sign-off was
not repeated. The fast corner was not run. Its cells would draw more and its
macros less current. Current density in the straps and vias was not compared
with the technology's limits, although ``ir/NET.current.csv`` holds the
currents for that. The drop in the chip grid up to the taps, the dynamic
drop and the drop inside the macros were not computed. The slow maps were
drawn but not committed. The report does not judge the limit, which is the
sign-off command's.

7 Signed-Off Layout
===================

The layout of run 28 above was replaced by that of run 29, which adds a
buffer at the ``clk`` port. ``make ir-report`` on the full sign-off run of
run 29 with ``--record`` and ``make ir-slow`` on the same layout gave the
figures that the specification's table now holds, and redrew the committed
maps. They differ from the run 28 figures by 0.05 mA and 0.01 mV at most.

.. code-block:: text

   ir_report: run build/signoff_record, layout build/flow/8_final.def sha256 d45e5109067f
   ir_report: load 166.33 mW on test=workload, mode func, corner typ_1p20V_25C, supply 1.200 V, 138.61 mA
   VDD: worst drop 10.18 mV (0.849%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.07 mV over 164093 pins
   VSS: worst drop 10.70 mV (0.892%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 7.64 mV over 164079 pins
   ir_report: load 162.43 mW on test=workload, mode func, corner slow_1p08V_125C, supply 1.080 V, 150.40 mA
   VDD: worst drop 11.18 mV (1.035%) at u_bank_s3.u_macro (1387.3, 1194.5), mean 7.68 mV over 164093 pins
   VSS: worst drop 11.67 mV (1.081%) at u_corner_turn.g_tile\[3\].u_tile.u_macro (402.3, 2108.1), mean 8.30 mV over 164079 pins
