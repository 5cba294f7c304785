.. ============================================================================
.. ir_1.rst : static drop of the final layout at the IR load
.. ============================================================================

=====================================================
Run Record: Static Drop at the Power-Virus Load
=====================================================

1 Load
======

The IR load is the bench's sustained workload run (``test=workload``), with
pseudo-random full-scale data and CTRL.STRESS set, simulated on the final
netlist of run 26 at 115 MHz. Each SRAM adds 1.25 times its largest access
energy in the typical Liberty at one access a cycle, 128.7 mW in all, as
``scripts/macro_power.py`` derives. This comes on top of the macro activity
that the workload already gives, so the load is somewhat harsher than the
requirement. The sign-off command's power check read 165.7 mW in all, of
which 134.0 mW is the macros', at the typical corner. The supply enters only
at the ten TopMetal2 taps of ``flow/taps.tcl``.

2 Result
========

The sign-off run of run 26 gave the drops in the following table, against
the specification's 24 mV (2%) on each rail.

======  ===========  ========  ==========================================
Rail    Worst drop   Share     Where
======  ===========  ========  ==========================================
VDD     10.14 mV     0.845%    ``u_bank_s3.u_macro`` (1,387.3, 1,194.5 um)
VSS     10.66 mV     0.889%    ``u_corner_turn.g_tile[3].u_tile.u_macro``
                               (402.3, 2,108.1 um)
======  ===========  ========  ==========================================

``make ir-report`` reads the drop at every instance pin and the current in
every grid segment from that run's files and gives the current through each
tap and the worst drop within 100 um of it, as the following table shows.
The mean drop over all instance pins is 7.03 mV on VDD and 7.59 mV on VSS.

======================  ========  ========  ========  ========
Tap (um)                VDD (mA)  VDD near  VSS (mA)  VSS near
======================  ========  ========  ========  ========
Bottom, x 283.46        20.12     3.17 mV   22.00     3.44 mV
Bottom, x 944.88        27.94     4.22 mV   29.86     4.58 mV
Bottom, x 1,606.30      31.82     3.88 mV   34.53     4.95 mV
Left, y 746.34 / 776    21.09     5.56 mV   19.07     6.43 mV
Left, y 1,766 / 1,796   37.11     none      32.61     none
Total                   138.08              138.07
======================  ========  ========  ========  ========

The upper left tap has no instance pin within 100 um, since the corner-turn
macros stand flush with the left edge there, and it carries the largest
current, toward the arm. The tap coordinates are those of the VDD taps. The
VSS taps on the left edge stand 30 um above them.

3 Not Checked
=============

The drop at the taps themselves is zero by the solver's definition, since
they are its sources. The drop in the chip grid up to the taps is outside
the block and adds to these figures. Current density in the straps and vias
was not checked against the technology's limits.
