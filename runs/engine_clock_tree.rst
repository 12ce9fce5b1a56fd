.. ===========================================================================
.. engine_clock_tree.rst -- engine clock pin and tree settings
.. ===========================================================================

Engine clock tree
=================

1 Starting point
================

The routed engine of run MS3 has 2,368 clock buffers (106,313 µm², about
11% of the cell area) for 6,754 flops, an insertion of 2.24 ns at the slow
corner against the planned 1.2 ns, and a skew of 0.334 ns against its
0.3 ns share. Its clock pin was put by the pin placer at the north-west
corner of the engine (y = 1075.1 µm). The worst register path of MS3 shows
where the time goes: 17 stages of ``sg13g2_buf_16``, each 0.10 to 0.16 ns,
of which four are delay buffers at the head of the register branch and
three each are repeaters on the first H-tree levels, placed every 100 µm.

::

   0.225    0.435 ^ delaybuf_59_core_clk/X (sg13g2_buf_16)
   ...
   0.114    0.925 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
   0.115    1.147 ^ clkbuf_1_0_0_core_clk_regs/X (sg13g2_buf_16)
   0.117    1.264 ^ clkbuf_1_0_1_core_clk_regs/X (sg13g2_buf_16)
   0.116    1.380 ^ clkbuf_1_0_2_core_clk_regs/X (sg13g2_buf_16)
   ...
   0.160    2.422 ^ clkbuf_leaf_33_core_clk_regs/X (sg13g2_buf_16)

2 Trials on the placed engine
=============================

Run K1 built the tree again on MS3's placed engine (``3_place.odb``) with
the clock pin moved to mid-height of the west edge, in scratch sessions of
3 threads, and read the insertion with ``report_clock_latency`` on
placement parasitics at the slow corner (including the 0.2 ns of the port's
driving cell). Clock buffers over the fanout limit were counted on the
tree's own nets.

.. table:: Tree settings on MS3's placed engine

   ========================================================= =============== ========= ========== ===============
   Settings                                                  Sinks (ns)      Buffers   Area (µm²) Fanout over 8
   ========================================================= =============== ========= ========== ===============
   MS3's (repeaters every 100 µm), pin at the corner          2.10 to 2.70   2,646     109,310    --
   MS3's, pin at mid-height (two runs)                        2.18 to 2.57,  2,647,    109,356,   0
                                                              2.18 to 2.74   2,784     116,038
   repeaters every 400 µm, ``sg13g2_buf_8`` leaves            1.41 to 1.86   2,218     77,997     38 nets, up to 32
   400 µm, branch buffers within 100 µm, gate clusters        2.00 to 2.56   3,042     117,468    0
   200 µm, branch buffers within 50 µm, gate clusters         2.00 to 2.49   3,180     124,446    0
   100 µm, two levels of sink clustering                      2.19 to 2.73   2,785     104,822    0
   ========================================================= =============== ========= ========== ===============

The short trees of the 400 µm setting come from missing buffers, not from
shorter wires. Without a buffer at each branch point one buffer drives a
whole subtree, up to 32 sinks. Run E7, which took this setting to routing,
ended with 38 clock nets over the fanout limit (``clkbuf_0_ec_gclk/X``
drove 32 sinks) and was stopped in its repair. The two runs of MS3's
setting differ by 0.17 ns, which shows the spread of the tree builder from
run to run, so the legal settings do not differ from MS3's by more than
that spread.

3 Settings taken
================

The engine keeps a buffer at every branch point within 100 µm, repeaters
every 400 µm on straight runs, clock gates clustered in eights within
200 µm and ``sg13g2_buf_8`` leaves, with its clock pin at mid-height of
the west edge. The insertion stays near 2.5 ns at the placement estimate,
so the planned 1.2 ns is not reached. The tree builder's H-tree is binary,
so 250 leaf clusters of direct registers need about eight branch levels,
where a tree of fanout 8 needs four. A shallower engine tree needs a tree
of its own, built by script, which was not attempted here.

E6 (commit ``0e8eecf``) was stopped in its detailed route, when the grid
with Metal5 core straps was taken in, and E7 (commit ``e25b199``) was
stopped in its repair on the routed database for the fanout misses above.

4 Routed result
===============

The engine of run MS4 (commit ``6e3bc15``) was built with these settings
and its clock pin at mid-height of the west edge. Read on the SPEF of its
repair on the routed database, its registers lie at 1.87 to 2.41 ns at the
slow corner and 0.82 to 1.05 ns at the fast corner, including the port's
driving cell. Its timing views give a clock tree path of 1.74 to 2.15 ns
(slow) and 0.79 to 0.97 ns (fast). The tree has 2,961 cells (111,870 µm²).

.. table:: Engine tree, MS3 against MS4

   ================================ ============== ==============
   Item                             MS3 (E5 tree)  MS4
   ================================ ============== ==============
   clock pin                        north-west     mid-west
   tree cells                       2,368          2,961
   tree area                        106,313 µm²    111,870 µm²
   view clock tree path, slow       1.79, 2.13 ns  1.74, 2.15 ns
   register spread, slow            0.318 ns       0.54 ns
   ================================ ============== ==============

The new settings bought nothing at the routed stage and widened the
spread, so they are not a fix. They remain in the flow until the engine
gets a tree of its own.

5 Tree cell size (run K2)
=========================

The tree builder picks its own buffer where no list is given, and in the
engine of run MS9 it used ``sg13g2_buf_16`` (45.4 µm²) for 2,106 of the
2,591 tree cells (106,968 µm² after the tree step). A tree cell drives at
most eight sinks within 50 µm at a leaf, or one wire of at most 400 µm,
which a ``sg13g2_buf_8`` (23.6 µm²) also drives. Run K2 built the tree
again on MS9's placed engine (``3_place.odb`` of ``212ceb2``) with
``-buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16`` added to ``CTS_ARGS``,
and took it through the flow's own global and detailed route and final
report at 3 threads. A second trial that also offered ``sg13g2_buf_4``
gave the same tree. The MS9 column is the same flow at 8 threads.

.. table:: Engine tree with sg13g2_buf_8, flow's own reports

   ==================================== ================ ================
   Item                                 MS9              K2
   ==================================== ================ ================
   tree cells after the tree step       2,591            2,595
   of which ``sg13g2_buf_16``           2,106            786
   tree area after the tree step        106,968 µm²      78,322 µm²
   design area, routed                  977,694 µm²      949,826 µm²
   utilization, routed                  55.1%            53.5% (derived)
   latest register, slow, final report  2.27 ns          2.46 ns
   setup, hold, final report            +0.46, +0.01 ns  +0.34, +0.02 ns
   antenna nets after routing           0                0
   ==================================== ================ ================

The routed utilization of K2 is derived from the design area in the same
ratio as MS9's, and is inside the band of 50% to 54%, with 0.5 points to
spare for the repair on the routed database. The latest register is
0.19 ns later, which the top's tree takes from the engine's timing views.
K2 then went through the repair on the routed database, which kept its
input (+0.027 ns setup and +0.010 ns hold on its extraction, no slew,
capacitance or antenna violation), the final report and GDS, and the
engine's sign-off on 3 jobs (``signoff run signoff/mspa_engine.toml -j 3``)
beside run MS9. Every check that ended passed but ``rtl``:

.. table:: Sign-off of run K2 against MS9's engine

   ============================== ================== ==================
   Check                          MS9                K2
   ============================== ================== ==================
   setup slack, slow              +0.128 ns          +0.027 ns
   hold slack, fast               +0.011 ns          +0.010 ns
   ``clocks``                     10 of 10           10 of 10
   ``drc``, ``lvs``               pass, pass         pass, pass
   ``rtl``                        6 of 6 (943 s)     5 of 6 (4827 s),
                                                     166 registers
   ============================== ================== ==================

The ``rtl`` miss is the one of runs MS6 to MS8: on a loaded machine the
check leaves its first reading of the RTL and fails on the optimised one
(*Engine rtl check and register names*, section 5). The run was stopped
after ``drc`` to free the machine for MS9's sign-off, so ``mutants``,
``goals`` and ``record`` have no result. The top was not built on K2,
so its effect on the top's tree and on ``partitions`` is not measured.
The setting is the third attempt on the engine's utilization, after the
tree builder's distances (K1, E6, E7) and the placement density (D1).

6 Top on the engine of run K2 (run K2T)
=======================================

Run K2T built the top again from synthesis with ``make gds-top
NUM_CORES=8`` at ``40b0344``, in a folder that held MS9's engine with
K2's final database and K2's timing views, written one corner at a time.
The top's tree takes the engine's later insertion from the views, and its
taps were balanced against 3.176 ns, where MS9's were balanced against
3.040 ns. The repair on the routed database started from a top much like
MS9's and did not reach MS9's result in two rounds.

.. table:: Top repair on the routed database, MS9 against K2T

   ============================= ============ ============ ============ ============
   Figure (repair's extraction)  MS9 before   MS9 round 2  K2T before   K2T round 2
   ============================= ============ ============ ============ ============
   worst setup slack             -2.438 ns    +0.149 ns    -2.533 ns    -0.035 ns
   worst hold slack              -0.124 ns    +0.048 ns    -0.120 ns    +0.044 ns
   slew violations               193          0            200          0
   capacitance violations        77           0            84           2
   antenna nets                  0            0            0            0
   ============================= ============ ============ ============ ============

Round 1 of K2T ended at +0.091 ns setup and -0.134 ns hold with one
capacitance violation. A third round then ran and was kept::

   ECO after round 3
   worst slack max 0.086
   worst slack min 0.028
   [INFO FLW-0985] eco_round3 is kept: 0 0 -0.0 antenna, slew and capacitance violations and worst negative slack in ns.

No sign-off ran on K2T, and its margins are about half of MS9's, so the
engine's tree setting of K2 is not yet taken into the flow. It is the
candidate for the next clean run.

7 In the flow (run MS11)
========================

The setting of K2 went into the flow at ``417a4cc`` with a fourth repair
round allowed at the top. In run MS11 (*Run MS11*) the engine kept its
routed input at +0.027 ns setup and +0.010 ns hold and passed sign-off,
and ``partitions`` read 53.5%, the figure that K2 had derived. The top
was clean after its second round and passed sign-off at +0.014 ns setup
and +0.049 ns hold, while the own check ``flat_timing`` missed by
0.129 ns and 0.011 ns on two port paths.
