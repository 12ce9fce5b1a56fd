.. ===========================================================================
.. lane_trees.rst -- lane clock trees matched to their data
.. ===========================================================================

==========================================
Lane trees matched to their data
==========================================

1 Cause
=======

In run MS3 the tree builder treated each lane clock mux output as one net of
93 sinks. The lane FIFO is placed at the east end of its SRAM channel, about
900 µm from the capture fence, so the builder put its root halfway along the
channel and hung the eight capture flops on leaves among the FIFO flops.
Each capture flop was then clocked over a wire of about 870 µm, and each
falling-edge flop through its own ``sg13g2_inv_1`` at the end of it. The
data pins reach the same flops through one ``sg13g2_buf_1``. Clock and data
were therefore made of different things, wire and large buffers against one
small cell, and matched only at the fast corner. The long leaf wires also
gave the clock slew of ``u_lane_fifo2``. Sign-off of MS3 reported::

   slew/func/typ_1p20V_25C       406.38 ps (at most 150), u_lane_fifo2.entry[5][7]$_DFFE_PP_/CLK; 9 of 3689 pins over
   hold/shift/slow_1p08V_125C    -1.3824 ns (at least 0), lane_data2[3] to u_lane_rx2.in_phase[3]$_DFF_P_/D; 15 of 9485 endpoints miss

In shift mode the capture flops take ``core_clk`` through the mux input
``A1``. In MS3 ``core_clk`` reached ``A1`` of lane 2 at 4.84 ns, and the mux
and the long branch added 1.22 ns, while the lane data, launched at the mean
arrival of 4.40 ns, reached the flop 0.12 ns later. The functional SDC of the
flow cuts these port paths, so no hold repair saw them.

2 Fix
=====

``flow/scripts/lane_trees.tcl`` runs on the top before the repair after the
tree (``top_post_cts.tcl``). It takes out the builder's lane branches,
including the cloned clock inverters and the dummy loads, and builds each
lane again:

- The clock mux is moved among the capture flops. It drives a ``sg13g2_buf_4``
  for the four rising flops, a ``sg13g2_inv_2`` for the four falling flops
  and a ``sg13g2_buf_2`` that feeds the other branches.
- The receive logic in the fence gets one ``sg13g2_buf_8``. The FIFO write
  side is reached by a trunk of ``sg13g2_buf_8`` every 250 µm along the
  channel, and its 79 flops get two levels of ``sg13g2_buf_8`` in clusters
  of at most 8.
- Four ``sg13g2_dlygate4sd1_1`` stand between the lane clock pin and the
  mux. Each data pin gets the same four cells, followed by five
  ``sg13g2_buf_2`` that stand for the mux and the capture cell, in place of
  the flow's input buffer. The chain cells are marked do-not-touch, so that
  later repairs do not resize them.

The delay cells ahead of the mux do not lie on the shift-mode clock path,
while the data keep them, so they are the lanes' shift hold margin. No SDC
was changed.

3 Runs
======

Both runs rebuilt the top's clock tree stage from the placed database of
MS3 and then ran global routing, in the order below.

.. table:: Runs of the lane trees

   ===== ========= ============ ===================================================
   Run   Commit    Delay cells  Outcome
   ===== ========= ============ ===================================================
   L1    81177d5   3            global route without overflow, 176 diodes
   L2    f5192de   4            global route without overflow, 82 diodes
   ===== ========= ============ ===================================================

At global route L1 left lanes 0 and 1 with +0.255 and +0.324 ns of shift
hold at the fast corner, while ``core_clk`` reached their mux inputs 0.16
and 0.22 ns before the mean register arrival. A mux input reached at the
mean would have left about +0.08 ns, so L2 adds a fourth delay cell on both
sides. The repair after the tree added 677 hold buffers in both runs (660 in
MS3). Its worst hold path before the repair was a lane FIFO's read pointer
synchronizer on ``core_clk`` through the mux (-1.178 ns), which the repair
met.

4 Results
=========

Insertion and matching come from ``lane_timing.py``. At the tree stage it
ran with ``--estimate`` (placement wires) and at global route with
``--global-route`` (the router's wire estimates), and both fail their
``parasitics`` item by design. Its passes are therefore no sign-off
verdict. The other figures at global route read the same SPEF. Shift hold, lane pin slack and clock-pin slew come from
``report_checks`` and the pin slews, with the shift and functional SDCs read
as sign-off reads them, one corner per OpenSTA session. The MS3 tree-stage
column was made the same way from the tree database of MS3, and the routed
column gives the sign-off and own check results of MS3.

.. table:: Lane trees before and after

   ================================ ============= ============= ============= ============= =============
   Item                             MS3, routed   MS3, tree     L1, tree      L2, tree      L2, global
                                                                                            route
   ================================ ============= ============= ============= ============= =============
   insertion, slow, lane 0 (ns)     0.83 to 1.11  1.060, 1.160  1.052, 1.083  1.255, 1.308  1.184, 1.231
   insertion, slow, lane 1 (ns)     (all lanes)   1.180, 1.275  1.118, 1.146  1.321, 1.371  1.230, 1.274
   insertion, slow, lane 2 (ns)                   1.198, 1.386  1.071, 1.087  1.238, 1.288  1.158, 1.210
   insertion, slow, lane 3 (ns)                   1.044, 1.161  1.062, 1.091  1.266, 1.318  1.154, 1.204
   insertion, fast, all lanes (ns)  0.35 to 0.49  0.522, 0.750  0.436, 0.483  0.514, 0.575  0.479, 0.526
   clock to data, slow, lane 0      0.718 ns      0.913         0.253         0.308         0.215
   clock to data, slow, lane 1      0.831 ns      0.937         0.225         0.281         0.205
   clock to data, slow, lane 2      0.983 ns      1.242         0.136         0.181         0.173
   clock to data, slow, lane 3      0.771 ns      0.960         0.300         0.278         0.237
   clock to data, fast, worst       0.435 ns      0.689         0.127         0.128         0.105
   lane clock-pin slew, typical     406.4 ps      268.5         62.1          62.3          45.8
   shift hold, slow, lanes 0, 1     -1.382 ns     -0.677,       +0.889,       +1.085,       +0.972,
                                    worst         -0.440        +1.096        +1.294        +1.144
   shift hold, slow, lanes 2, 3                   -1.216,       +0.620,       +0.820,       -0.513,
                                                  -1.006        +0.604        +0.794        -0.562
   shift hold, typical, worst       --            -0.930        +0.279        +0.397        -0.771
   shift hold, fast, lanes 0, 1     --            -0.416,       +0.321,       +0.399,       +0.334,
                                                  -0.320        +0.408        +0.487        +0.403
   shift hold, fast, lanes 2, 3     --            -0.769,       +0.143,       +0.225,       -0.793,
                                                  -0.631        +0.120        +0.198        -0.826
   lane pin setup, slow, worst      --            +2.250        +1.206        +1.160        +1.232
   lane pin hold, slow, worst       --            +2.426        +3.628        +3.605        +3.610
   ================================ ============= ============= ============= ============= =============

Insertion is given as the earliest and latest capture flop. The data now
arrive 0.17 to 0.24 ns after the clock at the slow corner and about 0.1 ns
after it at the fast corner, so the match moves with the corner. The
functional slack at the lane pins moved from setup toward hold, because the
data are slightly longer than the clock, and both stay above 1.1 ns, as the
port budgets predict for a match inside 0.6 ns (*Cavansite-MSPA timing
constraints*, section 4.1).

5 Shift hold of lanes 2 and 3
=============================

At global route of L2 the capture flops of lanes 0 and 1 are clocked in
``shift`` within 0.2 ns of the mean register arrival at the slow corner and
pass. Lanes 2 and 3 are clocked 1.4 to 1.6 ns after it and miss by up to
0.56 ns (slow) and 0.83 ns (fast). The cause lies ahead of their muxes. Both
mux inputs, and nothing else but two diodes, hang on one placement buffer
(``max_length8326``) behind 18 of the tree builder's delay buffers, and the net ahead of that chain carries
0.66 pF at global route::

   2   0.662   0.062   0.131   2.861 ^ delaybuf_61_core_clk/X (sg13g2_buf_16)
   1   0.025   0.079   0.975   3.836 ^ delaybuf_41_core_clk/X (sg13g2_buf_16)
   ...
   4   0.235   0.067   0.122   5.711 ^ max_length8326/X (sg13g2_buf_16)
   3   0.014   0.076   0.402   6.114 ^ u_lane_rx2.u_clock_mux.u_mux2/X (sg13g2_mux2_2)

The mux inputs and the mean register arrival of each corner are listed
below.

.. table:: core_clk at the mux inputs, L2, early arrival

   =================== ============ ============ ============ ============
   Corner and stage    Mean         Lanes 0, 1   Lanes 2, 3   Lane flops
                                                              after the mux
   =================== ============ ============ ============ ============
   slow, tree          4.336 ns     3.574, 3.406 3.714, 3.735 0.56 ns
   slow, global route  4.532 ns     4.020, 3.872 5.271, 5.287 0.56 ns
   fast, global route  2.213 ns     2.042, 1.982 3.011, 3.026 0.32 ns
   =================== ============ ============ ============ ============

The tree builder balanced these mux inputs like any sink against the
register tree, without the lane branch behind them. The lanes need
``core_clk`` at each mux input no later than the mean register arrival at
every corner. With that, lanes 0 and 1 of L2 would keep about +0.4 ns at the
slow and +0.15 ns at the fast corner. In the routed and extracted MS3 the
same chain reached lane 2's mux about 0.9 ns earlier than this global-route
estimate, so the routed outcome of lanes 2 and 3 is open.

6 Open
======

The lanes were not routed in detail, extracted or signed off, so the pending
rows of MS3 for shift hold and clock slew stay until a routed run. The
``core_clk`` branch to the mux inputs of lanes 2 and 3 belongs to the
``core_clk`` tree and was not changed here. The typical corner was judged
for shift hold and slew only.

7 FIFO trunk into the crossbar band, run MS8
=============================================

Sign-off of run MS7 failed lane 1's port skew::

   port_skew/func/slow_1p08V_125C/lane_clk1 fail 0.72771 ns (at most 0.6), u_lane_rx1.in_phase[0]$_DFF_P_/CLK at 1.288, mean 2.015; 8 of 8 port registers over

The mean arrival of lane 1's 93 registers was 2.015 ns, against 1.40 to
1.50 ns for the other lanes, with the same capture branch. The clock path
to a FIFO entry of lane 1 showed the cause at the last repeater of the
FIFO trunk, which drove 0.483 pF at the slow corner::

   1    0.053    0.060    0.144   21.118 ^ lane1_fifo_trunk3/X (sg13g2_buf_8)
   2    0.483    0.352    0.252   21.370 ^ lane1_fifo_trunk4/X (sg13g2_buf_8)
   2    0.023    0.055    0.265   21.635 ^ lane1_fifo_level1_1/X (sg13g2_buf_8)

The trunk ended in the channel between lane 1's banks at x = 745 µm, and
lane 1's FIFO lies in the crossbar band 250 µm further south (x = 920 to
1010 µm, y = 2460 to 2710 µm). The router took the branch to the FIFO's
south half west along the channel to x = 28 µm, down the west strip and
back east under the bank on Metal5, about 2.2 mm and 0.417 pF in the SPEF,
against 0.06 to 0.12 pF for the last trunk nets of the other lanes.

The trunk now runs on to the FIFO. It follows the channel to 10 µm past
the SRAMs' east edge, turns there, in the gap between the banks and the
band, to the FIFO's height and goes across to it. The path is cut into
equal sections of at most 350 µm with a repeater at the middle of each, so
the last net is half a section long. Lanes 0 to 3 get 5, 4, 3 and 5
repeaters (1,626, 1,322, 1,049 and 1,606 µm), against 4, 5, 4 and 4 in
MS7. After detailed routing of MS8, ahead of the repair, no trunk net is
longer than 373 µm, and lane 1's last one is 202 µm.

