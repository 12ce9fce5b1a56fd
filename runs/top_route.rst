.. ===========================================================================
.. top_route.rst -- first top run from scan stitching to GDS
.. ===========================================================================

Top from placement to GDS
=========================

1 Run
=====

Run T4 took the top from synthesis to GDS in a clean snapshot of the RTL and
constraints at ``c94bc93``, with the flow of ``024d9c7`` and the routed
engine views and GDS of run E4. Placement and the clock tree ran on 4
threads, routing and the final report on 8. The stage times are listed
below.

=========================================== ============
Stage                                       Time
=========================================== ============
synthesis and floorplan                     16 s
global placement, fences and scan           1 min 5 s
resizing, detailed placement and repair     3 min 39 s
clock tree and repair                       1 min 14 s
global route, repair and antennas           18 min 36 s
detailed route and antenna rounds           13 min 18 s
fill cells                                  8 s
final report and extraction                 3 min 39 s
GDS merge with four engines                 17 s
=========================================== ============

2 Scan chains
=============

``top_scan.tcl`` put the 3,295 top flops into the eight chains ahead of the
engines' chains, 412 or 411 in each segment, with 10 lockup latches::

   [INFO FLW-0961] Chain 0: top segment from net5015 to u_delay_buffer0.bank1_data\[62\]$_DFF_P_ into u_engine0/scan_in[0].
   ...
   [INFO FLW-0962] Top flops 3295, 2841 on core_clk, 10 lockup latches.

The floorplan check traced all eight chains through the engines on the
placed database, each starting on a ``core_clk`` flop.

3 Clock tree
============

3.1 Spacing and clusters
------------------------

With the engine's settings (buffers every 100 µm, clusters of 8 within the
default diameter) the top's registers were reached between 4.05 and
5.86 ns at the slow corner, with placement parasitics. The tree builder
was tried on the same placement with other settings.

=============================== =========== =========== ===========
Settings                        Mean (ns)   Max (ns)    Spread (ns)
=============================== =========== =========== ===========
100 µm, default diameter        4.67        5.86        1.81
200 µm, default diameter        4.19        5.24        1.48
100 µm, 100 µm clusters         4.52        5.73        1.78
300 µm, 100 µm clusters         3.66        4.78        1.59
=============================== =========== =========== ===========

The top kept 300 µm and 100 µm clusters. The latest registers are the beam
FIFOs in the east strip (``u_beam_out2.entries``, 4.77 ns, against 3.19 ns
for the register port at the south of the band). Their branch crosses the
engines, where no buffer can stand.

3.2 Clock wires on the lower layers
-----------------------------------

After the tree, hold repair with placement parasitics reached +0.05 ns, but
at global route the hold at the engine inputs read -2.54 ns and the repair
there stalled (-2.235 ns after 240 rounds). The capture clock of
``u_engine2`` showed why::

   Cell or pin                   Placement   Global route
   clkbuf_0_core_clk/X           0.379       1.215
   clkbuf_1_0_1_core_clk/X       0.122       0.567
   clkbuf_1_0_2_core_clk/X       0.088       0.980
   u_engine2/core_clk (arrival)  1.621       3.744

The branches to the engine pins are up to 1 mm long, and global route put
them on Metal2 and Metal3, at 2.5 and 1.5 ohm/µm in the platform's figures,
while the estimate used one average for every clock wire. Since ``024d9c7``
clock nets are routed on Metal4 and above (``set_routing_layers -clock``),
and their estimate takes Metal4's resistance (``layer_rc.tcl``). The tree
was built again on the same placement.

=========================================== =============== ===============
Item                                        Before          After
=========================================== =============== ===============
hold at global route, before repair         -2.54 ns        -0.395 ns
hold at global route, after repair          stalled         +0.018 ns
mean register insertion after the tree      3.66 ns         3.93 ns
engine clock pins after the tree            2.74 to 2.87 ns 1.77 to 2.02 ns
=========================================== =============== ===============

3.3 As routed
-------------

The extracted tree of T4 is listed below (``clock_report.tcl`` on
``6_final``).

=============== =============== =============== =============== ===============
Clock, corner   Min (ns)        Mean (ns)       Max (ns)        Spread (ns)
=============== =============== =============== =============== ===============
core_clk, slow  3.602           4.303           6.128           2.526
core_clk, fast  1.800           2.185           3.455           1.655
lanes, slow     0.779 to 0.912  0.796 to 0.970  0.925 to 1.217  0.101 to 0.305
reg_clk, slow   0.644           0.658           0.688           0.044
=============== =============== =============== =============== ===============

The engine pins arrive at 1.95 to 2.93 ns (slow), so with the engine's
1.97 ns the engine flops are clocked at about 3.9 to 4.9 ns. Against the mean of
their own delay buffer's registers, the SRAM clock pins arrive from
0.19 ns early (antenna 1) to 0.67 ns late (antenna 2), because the leaf
taken for antenna 2 was 406 µm away and clocked other units. The latest top registers
(6.13 ns) break the 5.1 ns insertion limit. The tree needs a trunk of its
own down the crossbar band, with branches through the engine channels to
the east strip.

4 Repair at global route
========================

With the constraints of ``c94bc93`` the register port's inputs miss by
13.9 ns against their ``set_max_delay``. A setup pass over all 682 failing
endpoints at global route ran 60 rounds on them without a change, so the
top works only on the worst path there (``TNS_END_PERCENT = 0``) before its
hold pass. The constraints of ``0bcf0a6`` remove these endpoints.

5 Routing
=========

``top_global_route.tcl`` put 2,053 diodes beside the engine pins and the
gates that they drive. Global routing needed its extra iterations to clear
the overflow and then had none, with Metal2 at 32% of its derated capacity
and TopMetal1 at 8%. Its antenna repair added 86 diodes. Detailed routing
reached no violation in its fifth iteration, and two antenna rounds added
69 more diodes and routed clean again.

6 Figures
=========

The flow's own figures at each stage are listed below, at the slow corner
for setup and over both corners for hold.

=============================== ============ ============ ============
Stage                           WNS (ns)     TNS (ns)     Hold (ns)
=============================== ============ ============ ============
detailed placement              -14.46       -1367.18     -0.49
after the tree and repair       -13.91       -1537.01     +0.05
global route, after repair      -13.95       -1286.55     -0.08
final, extracted                -13.74       -1101.94     -0.31
=============================== ============ ============ ============

7 Failed or not checked
=======================

The register port paths and the clock tree above fail. The final hold of
-0.31 ns was not repaired after extraction. The stricter antenna deck of
the kit was not run on the top's GDS. T4 used the RTL of ``c94bc93``, so
its sign-off compares the layout with that RTL only.

8 Runs T5 and T6 on the timing-closed RTL
=========================================

Run T5 built the top of ``33b0302`` (top RTL of ``d9b9bc9``, constraints of
``0bcf0a6``) on the routed engine of run E5, with the flow of ``cb3c3f3``,
on 4 threads. Its segments still ran ahead of the engines. The stage times
are listed below.

=========================================== ============
Stage                                       Time
=========================================== ============
synthesis and floorplan                     23 s
global placement, fences and scan           1 min 24 s
resizing, detailed placement and repair     4 min 29 s
clock tree and repair                       1 min 0 s
global route, repair and antennas           10 min 31 s
detailed route and antenna rounds           45 min 2 s
fill cells                                  9 s
final report and extraction                 4 min 3 s
GDS merge with four engines                 17 s
=========================================== ============

The 3,679 top flops went into segments of 459 and 460 with 10 lockup
latches. Setup was met after the tree (+0.01 ns, 666 delay cells for hold),
and global route had no overflow. Its figures are listed below with those
of T4.

=============================== ================ ================
Item                            T4               T5
=============================== ================ ================
WNS at global route             -13.95 ns        -0.48 ns
hold at global route            -0.08 ns         -0.014 ns
final WNS, flow                 -13.74 ns        -0.72 ns
final hold, flow                -0.31 ns         -0.34 ns
register insertion, slow        3.60 to 6.13 ns  3.66 to 5.81 ns
spread, slow                    2.53 ns          2.15 ns
engine clock pins, slow         1.95 to 2.93 ns  1.85 to 2.29 ns
SRAM pins against their unit    -0.19 to +0.67   -0.05 to +0.03
diodes (engine pins, GRT, DRT)  2053, 86, 69     1927, 158, 175
=============================== ================ ================

With each SRAM pin on a leaf of its own delay buffer the SRAMs meet their
0.1 ns budget.

Sign-off's equivalence check reported the eight engine scan inputs of T5
as changed macro inputs, which ``[[inserted]]`` cannot name. The segments
now follow the engines, so that the engine pins keep the RTL's nets.

Run T6 added that order and a 15% slew and capacitance margin, taken to
clear the two slew misses of E5. Its repair at global route stopped on a
tree net::

   [ERROR GRT-0183] Net delaynet_71_core_clk: heap underflow during 3D maze routing.

With the tree's non-default rules taken off the clock nets, T6 routed
globally, but hold read -1.22 ns and setup -3.14 ns there, against
-0.014 ns and -0.48 ns in T5, and the repair undid its hold buffers. T6
was stopped before detailed routing, and the top repairs without the
margins again (``9839662``).

9 Run T7
========

Run T7 built the top of ``9839662`` (RTL as in T5) on the engine of E5,
with the segments after the engines and no repair margins, on 4 threads.
It took 1 h 14 min: 5 min 55 s to the placed top, 1 min 10 s for the tree,
23 min 54 s for global route with its repair and antennas, 37 min 10 s for
detailed route and 4 min 25 s for the final report, fill and GDS. Its
figures are listed below.

=================================== ==================
Item                                T7
=================================== ==================
setup after the tree and repair     +0.15 ns
WNS, TNS at global route            -2.68 ns, -29.70 ns
hold at global route                -0.155 ns
final WNS, TNS, flow                -1.08 ns, -41.20 ns
final hold, flow                    -0.33 ns
register insertion, slow            3.88 to 6.05 ns
SRAM pins against their unit        -0.07 to +0.06 ns
engine clock pins, slow             1.76 to 2.35 ns
global route overflow               0
router violations                   0
antenna nets left by the router     1
=================================== ==================

The same tree settings gave a later register tree than in T5, so setup at
global route read 2.2 ns worse, and only the worst path is repaired there.
The routed top of T7 is shown below.

.. image:: top_route.png
   :width: 450

