.. ============================================================================
.. handoff_2.rst : typical views against flat timing, and the SPEF check
.. ============================================================================

=====================================================
Run Record: Typical Views and the SPEF Check
=====================================================

1 Runs
======

Every run read the layout of run 29, the signed-off one, whose final DEF has
sha256 d45e5109067f. The repository was at commit 261083a with the changes
that this record describes: ``COMPARE_CORNERS`` holds typ as well, the
comparison script names the Liberty files that it reads, and the target
``handoff-spef`` is new, with ``scripts/spef_check.py`` and the rules in
``scripts/handoff.mk``. Each layout session used 4 threads. The following
commands were run.

.. code-block:: text

   make handoff-views HANDOFF_DIR=build/hh_views -o build/flow/8_final.gds
   make handoff-check HANDOFF_DIR=build/hh_views COMPARE_DIR=build/hh_compare \
       SIGNOFF_DIR=build/signoff_record
   make handoff-check-bad HANDOFF_DIR=build/hh_views COMPARE_DIR=build/hh_compare \
       SIGNOFF_DIR=build/signoff_record

The views took 6 minutes 23 s. Every view, the DEF written from the copied
database and the mode file of each view came out equal, byte for byte, to
those in ``build/handoff``, written on the same layout for section 7 of
record Handoff Views and Their Checks, apart from the folder that the views'
mode files name. The two checks ran in a copy of
commit 261083a with the changes of this record and nothing else.
``make handoff-check`` passed in 3 minutes: both comparisons with flat
timing in all three modes at slow, typ and fast, the LEF check, and the
SPEF check at slow, typ and fast. ``make handoff-check-bad`` failed each
bad input with its fault, as section 4 gives. ``build/signoff_record`` is
the sign-off run of record Full Sign-Off of Run 29.

2 Typical Views Against Flat Timing
===================================

The typical corner is compared as slow and fast are, with the method and the
5 ps tolerance of section 3 of record Handoff Views and Their Checks. At typ
both sessions read the kit's typical cell Liberty,
``sg13g2_stdcell_typ_1p20V_25C``, and the typical Liberty of the three
macros, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist``
and ``RM_IHPSG13_1P_256x32_c2_bm_bist``, each ``_typ_1p20V_25C``, as the
session that wrote the typical views did. The flat session reads the typical
SPEF, whose capacitance unit is 1.0 pF. The comparison script now stops on a
Liberty file of a corner that is not named after it or is not there, and
writes each file that it reads into its log. The logs of the typical
sessions name the four files above and no other.

All 18 runs passed: the comparison without drivers and the comparison with
the sign-off's drivers, in the functional, shift and BIST modes, at slow,
typ and fast. The largest difference of each mode at typ is given below,
with slow and fast beside it.

=====  ===============  ===============  ===============================
Mode   Without drivers  With drivers     Arc at typ, in both runs
=====  ===============  ===============  ===============================
func   +1.2 ps          +1.6 ps          ``out_data[17]`` clock to
                                         output, ``clk`` rise
shift  +1.2 ps          +1.6 ps          same
bist   +1.2 ps          +1.6 ps          same
=====  ===============  ===============  ===============================

At slow the largest differences were +2.0 and +2.7 ps, on the same arc, and
at fast +0.6 and +0.7 ps, on the clock to output of ``s_axi_rdata[11]``
from ``s_axi_aclk``, in every mode. These are the figures of section 7 of
record Handoff Views and Their Checks, number for number. The following
table gives, for each port group and check at typ, the number of arcs in the
functional and the shift view, the flat figure in the functional mode in ns
and the largest difference over the three modes in ps, without and with
drivers.

==============  =============  ====  =====  ========  ========  ========
Group           Check          Func  Shift  Typ       Without   With
                               arcs  arcs   flat      drivers   drivers
==============  =============  ====  =====  ========  ========  ========
Input stream    setup          82    82     0.3732    0.0       0.3
Input stream    hold           82    82     0.5897    0.0       0.5
Input stream    clock to out   2     2      2.3062    0.9       1.4
Input stream    clock to out,  2     2      2.0167    0.9       0.6
                min
Look output     setup          2     2      0.9382    0.0       0.1
Look output     hold           2     2      0.4767    0.0       0.3
Look output     clock to out   146   146    2.4905    1.2       1.6
Look output     clock to out,  146   146    1.2409    1.0       0.7
                min
AXI4-Lite       setup          108   108    -0.2555   0.0       0.3
AXI4-Lite       hold           108   108    0.7141    0.0       0.4
AXI4-Lite       clock to out   82    82     1.5063    0.8       0.9
AXI4-Lite       clock to out,  82    82     1.2662    0.0       0.1
                min
rst_n           setup          2     2      0.0339    0.0       0.3
rst_n           hold           2     2      0.7036    0.0       0.5
Test and BIST   setup          0     2      none      0.0       0.3
Test and BIST   hold           0     2      none      0.0       0.5
Test and BIST   clock to out   4     4      2.3446    0.4       0.8
Test and BIST   clock to out,  4     4      1.3275    0.2       0.2
                min
Scan            setup          32    32     0.3738    0.0       0.3
Scan            hold           32    32     0.6957    0.0       0.5
Scan            clock to out   32    32     2.4656    0.4       0.9
Scan            clock to out,  32    32     1.2652    0.4       0.3
                min
==============  =============  ====  =====  ========  ========  ========

3 SPEF Check
============

``make handoff-spef`` reads each corner's SPEF of the handoff with the final
DEF, ``build/flow/8_final.def`` (``SPEF_DEF``), and with the parasitics that
the sign-off run in ``SIGNOFF_DIR`` extracted at the same corner,
``parasitics/slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef`` and
``fast_1p32V_m40C.spef``. ``SIGNOFF_DIR`` defaults to the folder that
``make signoff`` writes.

The check reads both SPEF files and the DEF with its own parser. Names are
compared after their escapes are undone, with each file's own hierarchy
divider, pin delimiter, bus characters and name map: the handoff's SPEF
uses ``/`` as divider and the sign-off's ``|``, their name maps number the
names differently, and both leave a ``/`` inside a flat name bare. Each
capacitance is taken in the file's own unit, 1.12, 1.0 and 0.88 pF in both
files at slow, typ and fast. A line that the parser cannot read, a file that
is missing or cut inside a net, and a file without nets fail the check, as
does a name that two nets share once their escapes are undone. Its verdicts
are the following.

* The DEF that the sign-off run read, ``layout/final.def`` in its folder,
  is the DEF checked, by sha256. The sign-off's parasitics stand for this
  layout only then.
* Every signal net of the DEF is in the SPEF, and every net of the SPEF is
  a signal net of the DEF. The supply nets are those of the DEF's special
  nets and any net of power or ground use. A net of one pin and no wire
  carries no parasitics and need not be in the SPEF; the final DEF has 16,
  ``net6906`` to ``net6921``, the outputs of 16 tie-low cells at the left
  core edge that drive nothing.
* Each net has in the SPEF the instance pins and ports that it has in the
  DEF, no more and no fewer, and the SPEF's ports are the DEF's.
* Each net's total in its ``*D_NET`` line is the sum of its capacitances,
  ground and coupling, within the rounding of the printed figures.
* Each net's total lies within the larger of 25% of the sign-off's total and
  2.5 fF of it, and the sum over all nets within 3% of the sign-off's sum.

Tolerance. The handoff's extraction and the sign-off's read the same rules
file with different extraction programs, so their totals differ net by
net. The following table gives that spread at slow: by the size of the
sign-off total, the number of nets, and the 99th percentile and largest
difference in fF and in percent. Typ and fast differ by less in fF and by
as much or less in percent.

==========  =====  ======  ======  ======  ======
Sign-off    Nets   p99     Max     p99     Max
fF                 fF      fF      %       %
==========  =====  ======  ======  ======  ======
0 to 1      7533   0.404   0.690   64.18   134.42
1 to 2      10176  0.572   1.019   42.75   73.12
2 to 5      9091   0.675   1.180   20.87   41.39
5 to 10     6790   1.144   2.083   15.28   26.53
10 to 20    6995   2.065   3.192   13.91   21.53
20 to 50    4240   2.595   4.561   9.85    14.06
50 to 100   1942   3.875   10.801  5.66    12.44
100 to 200  1065   6.913   10.576  5.55    7.57
200 to 500  41     10.158  10.158  3.72    3.72
==========  =====  ======  ======  ======  ======

The relative difference is large only on small nets, and the absolute one
grows with the net. A relative limit with an absolute floor fits that
shape. Below 10 fF no net differed by more than 2.08 fF, and from 10 fF up
no net by more than 21.53%. The floor of 2.5 fF and the share of 25% stand
about a fifth above these, and meet at 10 fF. The limit is therefore the
spread of the two extractions on this layout with a margin, and no more
than that: a fault in one net shows only when it moves that net by more
than a quarter, or by more than 2.5 fF on a net below 10 fF.

A capacitance unit of another corner moves every net by 10.7% or more,
which the per-net limit lets through on most nets. The sum over all nets
catches it. The handoff's sum lay 1.72% above the sign-off's at each of the
three corners, and its limit is 3%.

Results. The check passed at all three corners. The worst nets, ranked by
their difference against their limit, are mostly clock tree leaves, with
the handoff's extraction above the sign-off's.

======  =====  =======  =========  =========  =====  ===========================  ========
Corner  Nets   Pins     Sum        Sign-off   Sum    Worst net                    Diff
                                   sum        diff
======  =====  =======  =========  =========  =====  ===========================  ========
slow    47873  159997   626.54 pF  615.94 pF  1.72%  ``clknet_leaf_61_clk``       +2.182 fF
                                                     12.322 against 10.139 fF     +21.5%
typ     47873  159997   559.41 pF  549.94 pF  1.72%  ``clknet_leaf_7__00948_``    +2.850 fF
                                                     16.965 against 14.114 fF     +20.2%
fast    47873  159997   492.28 pF  483.95 pF  1.72%  ``clknet_leaf_7__00948_``    +2.508 fF
                                                     14.929 against 12.421 fF     +20.2%
======  =====  =======  =========  =========  =====  ===========================  ========

The pins column counts instance pins; each corner had the 251 signal ports
as well. The largest difference against its limit was 86% of the limit, on
``clknet_leaf_61_clk`` at slow. The worst ten at slow are below.

.. code-block:: text

   worst    net                             spef_fF signoff_fF   diff_fF   diff_% limit_fF
   slow     clknet_leaf_61_clk               12.322     10.139    +2.182   +21.53    2.535
   slow     clknet_leaf_447_clk               9.935      7.852    +2.083   +26.53    2.500
   slow     clknet_leaf_421_clk              12.143     10.085    +2.058   +20.40    2.521
   slow     clknet_leaf_7__00948_            19.001     15.808    +3.192   +20.19    3.952
   slow     net7071                          11.738      9.740    +1.998   +20.51    2.500
   slow     clknet_leaf_9__00941_            15.686     13.080    +2.605   +19.92    3.270
   slow     clknet_leaf_2__00941_            15.698     13.116    +2.582   +19.68    3.279
   slow     clknet_leaf_8__00930_            13.505     11.287    +2.218   +19.65    2.822
   slow     clknet_leaf_64_clk               13.546     11.325    +2.222   +19.62    2.831
   slow     clknet_leaf_2__00937_            14.539     12.178    +2.362   +19.39    3.044

With the default ``SIGNOFF_DIR``, ``build/signoff_full``, the check failed
at slow, as it must: that folder holds the sign-off of an earlier layout.

.. code-block:: text

   FAULT slow reference layout: build/signoff_full/layout/final.def has sha256 18a5370286b9,
         the DEF checked d45e5109067f, so the sign-off parasitics are of another layout
   spef_check: FAIL slow, 40604 nets, 24266 faults, tolerance 25.0 % or 2.50 fF a net, 3.0 % on the sum

4 Bad Inputs
============

``make handoff-check-bad`` gave the SPEF check six bad inputs, each built
from the slow SPEF, and each failed with its fault. The comparison's and the
LEF check's bad inputs failed as in record Handoff Views and Their Checks.

A copy without the net ``u_axi.core_up`` and with every capacitance of
``u_corner_turn.g_tile[1].u_tile.bist_miss[0]`` and its total multiplied by
1.5. Both names are escaped and reached through the name map.

.. code-block:: text

   FAULT slow net u_axi.core_up: in the DEF, not in the SPEF
   FAULT slow net u_corner_turn.g_tile[1].u_tile.bist_miss[0]: total 277.723 fF, sign-off 175.237 fF,
         difference +102.486 fF (+58.5 %), limit 43.809 fF
   spef_check: FAIL slow, 47872 nets, 2 faults, tolerance 25.0 % or 2.50 fF a net, 3.0 % on the sum

The slow SPEF against the sign-off's typical parasitics. Only 156 nets went
beyond their own limit, and the sum failed.

.. code-block:: text

   FAULT slow sum: 47873 nets 626.54 pF, sign-off 549.94 pF, difference +13.93 %, limit 3.0 %
   spef_check: FAIL slow, 47873 nets, 157 faults, tolerance 25.0 % or 2.50 fF a net, 3.0 % on the sum

A SPEF that is not there, one cut before its first net, one cut inside its
second net, and one with a capacitance line without its value.

.. code-block:: text

   spef_check: FAIL slow build/hh_views/spef_check/bad/absent.spef: cannot be read (No such file or directory)
   spef_check: FAIL slow build/hh_views/spef_check/bad/no_nets.spef: no *D_NET
   spef_check: FAIL slow build/hh_views/spef_check/bad/cut.spef: net _00002_ has no *END, so the file is cut short
   spef_check: FAIL slow build/hh_views/spef_check/bad/unread.spef:97307: unread capacitance line: 1 *1:1

5 Open and Unchecked
====================

The following points are open or were not checked.

* The SPEF check compares each net's total capacitance only. The
  resistances, the coupling capacitances one by one, and whether the
  resistor network of a net reaches each of its pins are not compared.
* The per-net limit of 25% or 2.5 fF was drawn from the same layout that it
  judges, and it is wide: a fault that moves one net by less passes, and the
  sum catches only a shift of all nets together. A closer limit needs the
  two extractions to agree better, on the clock tree leaves above all.
* The handoff's extraction puts 1.72% more capacitance on the block than the
  sign-off's, and up to 3.2 fF or 26.5% more on single clock tree leaves.
  The views were timed on the handoff's SPEF, so their delays lean to the
  slow side by that much. How much that moves a port figure was not timed.
* The check needs a sign-off run of the same final DEF in ``SIGNOFF_DIR``.
  ``build/signoff_full``, the default, holds an earlier layout, so
  ``make handoff`` fails in ``handoff-spef`` until ``make signoff`` runs
  again on this layout or ``SIGNOFF_DIR`` names the run of record Full
  Sign-Off of Run 29.
* The 16 tie-low cells whose outputs drive nothing stand in the layout.
  They are left out of the SPEF check, and no check of the layout looks at
  them here.
* The typical views are read, as at slow and fast, at a zero transition at
  the ports and at 30 fF, so the rest of their tables is unchecked, apart
  from the drivers' run.
* Only the modes func, shift and bist were compared. A mode added to
  ``MODES`` is compared by the same targets once its views are built.
* The GDS, the netlist and the mode files of the handoff are still copied
  or written without a check of their own, and the LEF's antenna figures
  are unchecked.

6 Run 30, Four Modes
====================

The views of run 30, the layout of release 1.1, were written by ``make
handoff`` with ``MODES`` holding capture as well (``HANDOFF_DIR=build/hand30``,
from the first build of run 30, whose final DEF the second build repeated
byte for byte). ``make handoff-check`` and ``make handoff-check-bad`` were
then run with ``SIGNOFF_DIR`` at the run of record Full Sign-Off of Release
1.1, on the same DEF (sha256 dee16fad71c2). Both passed.

All 24 comparisons of the Liberty views with flat timing passed, four modes
at slow, typ and fast, without drivers and with the sign-off's drivers. The
largest difference of each corner was the same in every mode:

=======  ==================================  ==================================
Corner   No drivers                          Sign-off's drivers
=======  ==================================  ==================================
slow     +1.5 ps, ``in_ready`` from clk      +2.1 ps, ``in_ready`` from clk
typ      +0.9 ps, ``in_ready`` from clk      +1.4 ps, ``out_data[11]`` from clk
fast     +0.6 ps, ``s_axi_awready``          +0.7 ps, ``s_axi_awready`` (func,
                                             bist, capture), ``s_axi_rdata[6]``
                                             (shift)
=======  ==================================  ==================================

The SPEF check passed at each corner: 47,368 nets, 158,985 instance pins and
251 ports, each on its net, no net past its limit, and the sum 1.67% above
the sign-off's extraction at each corner. The worst nets at slow were clock
tree leaves, as on run 29:

.. code-block:: text

   slow     clknet_leaf_421_clk    11.834 fF  sign-off 9.701 fF   +2.133 fF  +21.99 %  limit 2.500 fF
   slow     clknet_leaf_61_clk     12.502 fF  sign-off 10.345 fF  +2.157 fF  +20.85 %  limit 2.586 fF
   spef_check: PASS slow, 47368 nets, 0 faults, tolerance 25.0 % or 2.50 fF a net, 3.0 % on the sum

The bad inputs of section 4 failed again with their faults on run 30's
files. The capture mode's views are compared since this run; the last point
of section 5 is answered by it.
