.. ============================================================================
.. antenna_1.rst : stricter antenna deck on the final GDS
.. ============================================================================

=====================================================
Run Record: Stricter Antenna Deck on the Final GDS
=====================================================

1 Cause
=======

Sign-off's antenna check reads the router's wires, and the kit's antenna deck
counts a protection diode anywhere on a net, even where only a higher metal
joins it to the gate. A long lower-metal wire whose driver or diode is
reached only from above then passes both. The kit's notes give a stricter
copy of the deck for this case, in which a metal ratio up to 220 against the
limit of 200 may stand.

2 Target
========

``make antenna-strict`` derives that copy from the kit's deck at run time in
``build/antenna`` (``scripts/strict_antenna.sh``, which checks that each of
its three edits took), runs it in KLayout on ``build/flow/8_final.gds`` with
four threads, and judges the report with ``scripts/antenna_report.py``. The
judge fails on a missing or unreadable report, on a missing rule category,
on a metal marker without its ratio, on any Ant.b marker above 220, and on
any marker of the other rules. Nothing of the kit's deck is committed.

``make antenna-strict-bad`` builds a small layout at run time: the kit's
``sg13g2_inv_1`` with a 400 um Metal2 strip on its input and no diode. The
deck gives 12 Ant.b markers from Metal2 up, ratio 827.6, and the judge
fails, as it must:

.. code-block:: text

   antenna: 12 markers in build/antenna/bad/run/antenna.lyrdb
   category              markers  standing  worst ratio
   Ant.b_Metal2                2         0        827.6
   ...
   antenna: FAIL 12 markers over the allowance (metal ratio 220 against the limit of 200, nothing for the other rules)

3 Runs
======

The deck was run on two layouts of this record's period. The following
table gives the results. Run 27 is the first layout with the 5.5 ns reset
assertion time, and run 29 adds the split reset branch and the clock port
buffer; run 29's layout is the one signed off.

===  ===============  ======  ===========  ==========================
Run  Markers          Worst   Wall time    Peak memory
===  ===============  ======  ===========  ==========================
27   0                none    22 minutes   2.7 GB
29   0                none    26 minutes   not read
===  ===============  ======  ===========  ==========================

.. code-block:: text

   antenna: 0 markers in build/antenna_ant/final/antenna.lyrdb
   category              markers  standing  worst ratio
   antenna: PASS no marker over the allowance

The deck read 3,500,510 Activ and 2,955,260 GatPoly polygons and 4,438
diode shapes, so it saw the whole layout. No fix of the flow was needed:
each macro input already has a diode in the channel in front of its pin
(``flow/grt.tcl``), and the router's antenna repair runs after global
routing.

4 Not Checked
=============

The deck's sensitivity rests on the planted inverter alone. No layout of the
design with a known cut-off wire was made. The gates that the macros'
outputs drive have no diode of their own, and the deck passed them with the
macros' drivers on their nets. The deck is not part of ``make signoff``; it is run once on the
final GDS.
