.. ============================================================================
.. closure_3.rst : layout of release 1.3, spares and the reset branch, run 32
.. ============================================================================

=====================================================
Run Record: Release 1.3 Layout
=====================================================

1 Result
========

Run 32 is the layout of release 1.3. It was built from synthesis with the
RTL frozen at commit 5e4947d, which holds the queue's fullness rule of
design review DR-16, and with 44 clusters of spare cells placed after the
first global placement (record Spare Cells in the Placement), on the frozen
outline, pins and taps. The full sign-off of run 32 met every slack item in
the four modes. The following table sets its sign-off figures against those
of run 30, the layout of release 1.1.

==================================================  ==============  ==============
Figure                                              Run 30          Run 32
==================================================  ==============  ==============
Setup slack, slow corner, func and bist             +0.575 ns       +0.524 ns
Setup slack, slow corner, shift and capture         +22.511 ns      +21.864 ns
Hold slack, fast corner, every mode                 +0.065 ns       +0.063 ns
Removal, ``rst_n`` at the AXI synchronizer, fast    +0.091 ns       +0.088 ns
Reset path, ``rst_n`` to ``s_axi_awready``          +0.215 ns       +0.109 ns
Hold buffers, count and share of cell area          954, 1.41%      1,186, 1.59%
Core-clock skew, slow and fast (own check)          0.165, 0.188    0.208, 0.153
Router markers, antenna nets                        0, 0            0, 0
==================================================  ==============  ==============

The run 32 slack figures come from the full sign-off run with ``--record``
(record Full Sign-Off of Release 1.3), the reset path, skew and hold buffer
figures from ``make own-checks`` on the final layout. Run 30's are those of
the records of release 1.1. The worst setup path of run 32 is again a
corner-turn macro's read into its BIST compare register
(``u_corner_turn.g_tile[0].u_tile.u_macro`` to ``bist_miss[7]``), and the
worst hold path a write data register into ``u_bank_s2``.

2 Effect of the Spares
======================

Run 31 carried the same RTL and spares as run 32 and differs only in the
reset branch (section 3). A comparison run was made on the same commit as
run 31 with the spare stage replaced by a copy of its input, in a scratch
copy of the repository, so that the two differ only by the spares. The
following table gives the flow's own figures at each stage, setup at slow
and hold at fast, with the clock trees propagated from the tree on.

==========================================  ==========  ==========  ==========  ==========
Figure                                      Run 30      Run 31      Run 31      Run 32
                                            (1.1)       (spares)    without
                                                                    spares
==========================================  ==========  ==========  ==========  ==========
Setup after placement, ideal clocks         +0.750      +0.659      +0.438      +0.659
Clock tree of ``clk``: levels               8           11          9           11
Clock tree of ``clk``: buffers              1,209       1,296       1,196       1,296
Mean ``clk`` arrival after the tree, slow   1.613       1.956       1.710       1.956
Setup after the tree                        +0.590      +0.464      +0.595      +0.461
Hold after the tree                         +0.015      +0.100      +0.015      +0.082
Overflow of the routing stage, gcell edges  36          22          14          45
Setup at global route                       +0.305      +0.342      +0.562      +0.361
Setup, final, extracted                     +0.539      +0.470      +0.579      +0.477
Hold, final, extracted                      +0.067      +0.069      +0.089      +0.058
Hold buffers                                954         1,107       1,324       1,186
Cell area, spares included (um2)            810,373     824,915     806,519     826,762
Router markers                              0           0           0           0
==========================================  ==========  ==========  ==========  ==========

The spares took 9,522 um2 of the rows. Against the comparison run, run 31
read 0.109 ns less setup slack and 0.020 ns less hold slack at the end, and
8 more overflowing gcell edges at the routing stage's global route, which
all routed with no marker. The clock tree of ``clk`` came out two levels
deeper, and its mean arrival 0.25 ns later, with the spares. The tree
builder's result moves with small changes of the placement, and the spares'
clock pins are tied, so the deeper tree is not traced to the spares
themselves. The setup difference lies on the corner-turn macros' read
paths, which are clocked from leaves of the register tree and so follow its
depth. Hold buffers were fewer with the spares (1,107 against 1,324). Every
figure stayed clear of its target, so no setting was changed for the
spares.

The overflowing edges of run 32 lie at x 979 to 994 um, at the left ends of
the bank channels and along the bank column's left edge, where the engine's
bank buses turn into the channels, as in run 30. No spare cluster stands
there, since the channels' regions and the macros' keep-out bar them.

3 Reset Path of Run 31
======================

Run 31 passed the sign-off's slack items but failed the own reset path
check, which times the assertion of ``rst_n`` 5.5 ns after an
``s_axi_aclk`` edge through clear pins to the AXI ready outputs, within the
AXI output budget:

.. code-block:: text

   reset_path: FAIL rst_n to s_axi_awready, slack -0.122 ns
      5.50    5.50 v input external delay
      0.39    5.89 v hold24634/X (sg13g2_dlygate4sd2_1)
      0.16    6.05 v input16790/X (sg13g2_buf_16)
      0.21    6.27 v u_reset_core_in_axi.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The AXI branch of ``rst_n`` was closed to repair, but the port net ahead of
its input buffer was not. The removal check at the AXI domain's
synchronizer lacked a few ps at the fast corner (0.004 ns of slack without a
delay cell in run 32's tree stage), and hold repair put the largest delay
cell on the port net, 0.39 ns at slow. The port net is now closed to repair
as well, and the tree stage puts one cell on it: the first of
``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1`` that leaves 0.06 ns of removal slack at every
corner and mode of the session:

.. code-block:: text

   cts: reset branch min slack 0.004 ns without a delay cell
   cts: reset branch min slack 0.039 ns with sg13g2_buf_1
   cts: reset branch min slack 0.080 ns with sg13g2_dlygate4sd1_1

Run 32 passes the reset path by +0.109 ns, with 0.24 ns in the delay cell,
and the sign-off reads +0.088 ns of removal at the AXI synchronizer.

4 Capture Paths
===============

``make capture-paths`` read the final database of run 32 with the
sign-off's parasitics. The worst path of each class is given below.

.. code-block:: text

   capture_paths: slow  max  clk to s_axi_aclk              37.102 ns  register  u_mbist.func_release -> u_axi.core_up
   capture_paths: slow  max  s_axi_aclk to clk              33.750 ns  register  u_axi.write_request -> u_registers.read_data[26]
   capture_paths: slow  max  s_axi_aresetn to clear pins    26.186 ns  recovery  s_axi_aresetn -> u_axi.s_axi_rdata[28]
   capture_paths: slow  max  rst_n to clear pins            21.793 ns  recovery  rst_n -> u_corner_turn.g_tile[3].u_tile.bist_miss[0]
   capture_paths: fast  min  clk to s_axi_aclk               0.112 ns  register  u_registers.read_data[9] -> u_axi.s_axi_rdata[9]
   capture_paths: fast  min  s_axi_aclk to clk               0.155 ns  register  u_axi.write_data[1] -> u_registers.overflow
   capture_paths: fast  min  s_axi_aresetn to clear pins     0.184 ns  removal   s_axi_aresetn -> u_reset_axi_in_core.stage[0]
   capture_paths: fast  min  rst_n to clear pins             0.065 ns  removal   rst_n -> u_reset_core_in_axi.stage[1]

The register suffixes are cut from the lines above.

5 Not Checked
=============

The comparison run without spares was taken through the final stage only,
not through sign-off. Its flow
stopped at the final spare check, as it must on a layout without spares,
after the final reports were written. The effect of the spares was judged
on one placement each; the tree's sensitivity to small placement changes
was not measured with other seeds.
