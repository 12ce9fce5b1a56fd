.. ===========================================================================
.. engine_route.rst -- first engine run from scan stitching to GDS
.. ===========================================================================

Engine from placement to GDS
============================

1 Run
=====

Run E4 took the engine from synthesis to GDS in a clean snapshot of the RTL
at ``c94bc93`` with the flow of ``a9aa22f``, whose engine views were written
by ``engine_views.tcl`` as fixed in ``8d274ed``. ORFS ran on 8 threads. The
stage times are listed below.

=========================================== ============
Stage                                       Time
=========================================== ============
synthesis                                   33 s
floorplan                                   14 s
global placement and scan stitching         45 s
resizing, detailed placement and repair     3 min 53 s
clock tree and repair                       4 min 29 s
global route, repair and antennas           5 min 40 s
detailed route and antenna rounds           20 min 3 s
fill cells                                  2 s
final report and extraction                 2 min 21 s
GDS merge and three timing views            1 min 13 s
=========================================== ============

2 Scan chains
=============

``scan_stitch.tcl`` stitches the 5,793 scan flops after global placement.
The flops are split by height into two bands of equal count, chain 0 to
the north, and each band is walked in 15 µm stripes, alternately east and
west, so that both ends of a chain lie at the west edge with the scan pins.
A ``sg13g2_buf_1`` is put on each scan input and output pin, and the tie
cell that held ``scan_out`` low is removed. The floorplan check traces both
chains on the final database::

   PASS engine scan chain 0: 2897 flops, 0 lockup latches
   PASS engine scan chain 1: 2896 flops, 0 lockup latches
   PASS engine scan flops on a chain: 5793 of 5793
   PASS engine scan enable: 5878 of 5878 SCE pins on scan_en

3 Clock tree
============

The tree builder put the 85 clock gates and the model table on a macro tree
and the 1,431 ungated flops on a register tree of up to 12 levels of
``sg13g2_buf_16``. It used 2,015 clock buffers (90,421 µm², 11% of the cell
area). The model table was clocked with the registers, so its clock pin was
left on the tree builder's net.

Longer buffer spacing was tried on the same placement, with the tree alone
and placement parasitics. It shortened the tree a little and spread it
more, so the spacing stayed at 100 µm.

================ ============= ============= ===============
Buffer spacing   Mean (ns)     Spread (ns)   Register depth
================ ============= ============= ===============
100 µm           2.34          0.27          11 to 12
200 µm           2.09          0.36          7 to 8
300 µm           2.13          0.46          5 to 6
================ ============= ============= ===============

The routed and extracted tree is listed below
(``flow/scripts/clock_report.tcl`` on ``6_final``). The clock port is driven
by the SDC's ``sg13g2_buf_4``, which adds about 0.4 ns at the root. The
engine's timing views leave that driver out and give a clock tree path of
1.55 ns (min) to 1.81 ns (max) at the slow corner.

=========== ========= ========= ========= ========= =======================
Corner      Min (ns)  Mean (ns) Max (ns)  Spread    Model table clock pin
=========== ========= ========= ========= ========= =======================
slow        1.835     1.974     2.093     0.258     +0.038 ns from the mean
fast        0.825     0.888     0.933     0.108     +0.019 ns from the mean
=========== ========= ========= ========= ========= =======================

The spread meets the 0.3 ns share of the engine, and the insertion is
0.8 ns over the planned 1.2 ns. The top's tree has to reach each engine pin
that much earlier.

4 Repair after the tree
=======================

The first repair after the tree made setup worse, from -0.82 ns to
-1.64 ns. As after placement, ``repair_timing`` had strung dozens of
``rebuffer`` cells of ``sg13g2_buf_1`` in series on a side path::

   _63010_/Y (sg13g2_o21ai_1)          5.352
   rebuffer11005/X (sg13g2_buf_1)      5.587
   rebuffer11004/X (sg13g2_buf_1)      5.742
   ...
   rebuffer10989/X (sg13g2_buf_1)      7.551

``post_cts.tcl`` now removes every chained rebuffer cell after the first
setup pass (904 in E4), repairs again with removal, sizing and pin swaps
only, and then repairs hold. The repair at global route is limited to the
same moves (``SETUP_MOVE_SEQUENCE``).

========================================= ============ ============ ===========
Step                                      WNS (ns)     TNS (ns)     Hold (ns)
========================================= ============ ============ ===========
after the tree, before repair             -0.82        -104.8       -2.17
one repair pass                           -1.64        -32.04       0.05
chains removed, second pass, hold         -1.04        -18.61       0.05
global route, after repair                -1.38        -94.95       0.05
final, extracted                          -0.35        -3.83        0.05
sign-off, slow corner, max RC             -0.62        -12.22       met
========================================= ============ ============ ===========

The hold repair put 431 delay cells in, most of them on the model table's
data inputs, whose hold was -1.09 ns before repair. The remaining setup
misses are RTL paths: ``rc_q`` to the head words ``g_h[*].wo_q``,
``av_q`` and ``vview_q`` to ``o_sub_q``, and ``n_eval_q`` into the
evaluator carries.

5 Routing
=========

Global routing had no overflow, with Metal2 and Metal3 at about 50% of
their derated capacity and the upper layers at 10%. Its antenna repair put
34 diodes in, and detailed routing reached no violation in its seventh
iteration. Two more antenna rounds added 15 diodes and routed clean again.

6 Failed or not checked
=======================

The routed utilization is 55.0% against the 52% that the outline was sized
for. The cell area grew by 28% from the scan netlist (666,819 µm²) to the
routed 852,884 µm², where the outline allows 20% for the tree and repair. Sign-off of this run is described in
*Cavansite-MSPA runs* (table and pending list). The scan chains were traced
by the floorplan check only, and no shift simulation was run here.

7 Run E5 on the timing-closed RTL
=================================

Run E5 built the engine of ``68c579d`` (engine RTL of ``afaa131``) in a
clean snapshot with the Makefile's own targets: ``make cts-engine`` on 2
threads, then ``make gds-engine abstract-engine`` on 6. The flow was the
one of ``024d9c7``, so clock nets were routed on Metal4 and Metal5. The
stage times are listed below.

=========================================== ============ ========
Stage                                       Time         Threads
=========================================== ============ ========
synthesis                                   54 s         2
floorplan                                   23 s         2
placement, scan stitching and repair        4 min 37 s   2
clock tree and repair                       2 min 11 s   2
global route, repair and antennas           3 min 53 s   6
detailed route and antenna rounds           21 min 6 s   6
final report and extraction                 2 min 48 s   6
GDS merge and three timing views            1 min 20 s   6
=========================================== ============ ========

The chains hold 3,377 flops each. After the tree and its repair (4 chained
rebuffer cells removed, 600 delay cells for hold) setup was met with
+0.01 ns, and it stayed met at global route (+0.012 ns) and after
extraction (+0.59 ns in the flow's own report). The tree has 2,368 buffers
(106,313 µm²). Routed and extracted, it is listed below.

=========== ========= ========= ========= ========= ======================
Corner      Min (ns)  Mean (ns) Max (ns)  Spread    Model table clock pin
=========== ========= ========= ========= ========= ======================
slow        2.074     2.240     2.392     0.318     +0.086 ns
fast        0.924     1.004     1.073     0.148     +0.044 ns
=========== ========= ========= ========= ========= ======================

The spread is 18 ps over the engine's 0.3 ns share, and the routed
utilization is 54.9%.

Sign-off ran on 2 threads in 2 h 37 min, 2 h 36 min of it in the kit's
extra DRC rules, which ran flat on one thread. Setup and hold are met in
both modes at every corner, and DRC and LVS are clean. The figures are
listed below.

=================================== ==================
Figure                              E5
=================================== ==================
setup slack, slow, max RC           +0.186 ns
setup slack, fast                   +2.931 ns
hold slack, slow                    +0.119 ns
hold slack, fast                    +0.010 ns
clock latency, skew (sign-off)      2.290 ns, 0.332 ns
power with the bench workload       32.88 mW
IR drop                             0.936 mV (0.078%)
DRC markers, router violations      0, 0
=================================== ==================

What fails is listed in ``signoff/pending``: two pins of one 754 µm net
0.16 ns over the slew limit, ``test_mode`` unread in the engine RTL, and
the ``lane_overflow`` bench test from random starts in the bench of
``68c579d``. The routed engine of E5 is shown below, with the
model table at the south edge.

.. image:: engine_route.png
   :width: 600

