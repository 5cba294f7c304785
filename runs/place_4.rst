.. ============================================================================
.. place_4.rst : exponent store held in the bottom band
.. ============================================================================

=============================================
Run Record: Exponent Store in a Region
=============================================

1 Trial
=======

In run 3 the placer put 2,191 of the exponent store's 3,658 named cells into
the arm's strip beside the corner-turn macros, between the corner turn, which
writes the store, and the engine, which reads it. The plan keeps the
exponent store in the bottom band, beside the alignment stage, so that the
strip stays free for the corner turn's buses. Run 4 put the store's cells in
an inclusive region over the band's stretch between the bank sets and the arm
(y 916 to 1,206 um, the core's full width). A region over the whole band
was refused, because the placer keeps other cells out of a region and the
rest then had to fit in the arm, which the placer found filled to 122%.

2 Result
========

The region spread the store's 3,600 flip-flops over a stretch 2 mm wide and
0.3 mm tall, and its read multiplexer became long. The worst paths ran from
the engine's read address into the store, as excerpted below.

.. code-block:: text

   Startpoint: u_engine.exp_rd_word[1]$_DFFE_PN0P_
   Endpoint: u_exponents.exp_rd_pulse_0[1]$_DFF_P_
              -3.608   slack (VIOLATED)

The following table compares the run with run 5, which had no region and
the same RTL.

=====  ===========================  ========  =========  ========
Run    Exponent store               WNS (ns)  TNS (ns)   Hold
=====  ===========================  ========  =========  ========
5      placed freely                +0.694    0.000      -0.454
4      region above the bank sets   -3.608    -17.754    -0.403
=====  ===========================  ========  =========  ========

3 Decision
==========

The region was taken out of the flow, and the store is placed freely. Whether
the arm's strip can carry the corner turn's buses beside the part of the
store that lies there is left to the first global route, which has not been
run. A region of the centre column alone is too small for the store at this
outline (about 0.11 mm2 against 0.23 mm2 of flip-flops).
