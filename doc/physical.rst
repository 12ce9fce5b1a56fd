.. ===========================================================================
.. physical.rst -- floorplan, power grid and clock plan
.. ===========================================================================

==========================================
Cavansite-MSPA physical design
==========================================

1 Levels
========

Cavansite-MSPA is implemented in IHP SG13G2 with OpenROAD-flow-scripts at
8.51 ns in two levels. ``mspa_engine`` is hardened once and placed four
times as ``u_engine0`` to ``u_engine3``. ``mspa_top`` holds the lane logic,
the eight delay-buffer SRAMs, the crossbar, the register port and the four
engines. Every size below is derived from a run, which is named in
brackets and described in the run table (*Cavansite-MSPA runs*).

The two levels differ as follows.

.. table:: Levels

   ==================== ================================ ==================================
   Item                 ``mspa_engine``                  ``mspa_top``
   ==================== ================================ ==================================
   Macros               1 x RM_IHPSG13_1P_256x32         8 x RM_IHPSG13_1P_512x64,
                                                         4 x ``mspa_engine`` abstract
   Signal layers        Metal2 to Metal5                 Metal2 to TopMetal1
   Supply pins          TopMetal1                        TopMetal2
   Outline              from synthesis (section 2)       from the engine outline (section 3)
   Flow settings        ``flow/engine/config.mk``        ``flow/top/config.mk``
   ==================== ================================ ==================================

2 Engine partition
==================

2.1 Outline
-----------

The engine is a 1.5:1 landscape rectangle sized for 52% utilization once
routed. The area of the synthesized cells is taken without the ABC buffers,
which the floorplan removes. Scan replacement adds the difference between
each flop and its scan twin (sg13g2_dfrbpq_1 48.99 µm², sg13g2_sdfrbpq_1
63.50 µm²), and the clock tree and timing repair are allowed 20%, the upper
end of the 15 to 20% seen on this kit. The model table is then added, and
the core is the sum over 0.52. ``flow/scripts/outline.py`` computes these
figures from the synthesis report at every run. The outline is frozen with
the RTL at 1640.16 x 1096.20 µm, and the size computed from each synthesis
is reported beside it (``sized_die_width`` and ``sized_die_height`` in
``outline.json``). In run MS4, whose engine RTL holds the model table
disabled in test mode, the computed core came out one site wider, and that
engine missed the die-area goal (1,798,470 µm² against 1,798,000).

The derivation for the RTL of run E5 is given below [E5]. The routed
engine of E5 reached 54.9% (*Cavansite-MSPA runs*), because its cells grew
by 27% from the scan netlist where 20% is allowed.

.. table:: Engine outline

   ================================= ================
   Quantity                          Value
   ================================= ================
   Cells without ABC buffers         38,249
   Flops                             6,754
   Cell area                         627,963 µm²
   Scan growth                       98,036 µm²
   Routed cell area (x 1.20)         871,199 µm²
   Model table (416.64 x 118.78 µm)  49,489 µm²
   Core area at 52%                  1,770,553 µm²
   Core                              1630.56 x 1088.64 µm
   Margins (x, y)                    4.80, 3.78 µm
   Die                               1640.16 x 1096.20 µm
   Aspect                            1.496
   ================================= ================

The core width is a whole number of 0.48 µm sites and its height a whole
number of 3.78 µm rows, with the die origin on the track grid. The plan's
estimate of 1170 x 786 µm assumed 18,000 cells. The engine has twice that,
so the outline and the top die are both larger than planned
(*ANTENNA_PATHS at the first synthesis*).

2.2 Placement
-------------

The model table is placed flush with the south edge of the core in
orientation MX, which turns its pin edge (the bottom edge of the LEF, all
pins on Metal2) to the north, into the core. Its west edge lies a quarter
of the core width from the west edge, so the window
registers at the west edge and the combiner, estimator and output FIFO at
the east keep their space (x = 396.48 µm in run E3). A hard placement
blockage of 10 µm surrounds it, and the rows under it and its keep-out are
cut.

Pins are placed by the pin placer on Metal3 with at least two tracks
between them, on the sides listed below.

.. table:: Engine pin sides

   ======= ===========================================================================
   Edge    Pins
   ======= ===========================================================================
   west    ``core_clk``, ``rst_n``, ``test_mode``, ``scan_*``, ``xbar_*``, ``buf_*``,
           ``epoch*``, ``cfg_*``
   east    ``beam_*``
   ======= ===========================================================================

``core_clk`` is not left to the pin placer. It is placed on Metal3 at
mid-height of the west edge (y = 548.10 µm), where the top's tap faces it
across the crossbar band, and the engine's tree starts from there.

The global placer works to a density of 0.62, above the 52% that the
outline is sized for. With 426 of the 447 signal pins on the west edge it
packs the cells toward the west and leaves the east quarter of the core
for the beam FIFO and the buffers of the tree and the repairs. A placement
at 0.55 spread the cells over the whole core, but its wirelength was 4.9%
longer and its setup after the placement repair 0.12 ns worse (run D1,
*Engine placement density*), so the target stays at 0.62.

2.3 Scan chains
---------------

Every engine flop is replaced by its scan twin at the floorplan
and stitched after global placement by ``flow/scripts/scan_stitch.tcl``
into the two chains between ``scan_in[1:0]`` and ``scan_out[1:0]``. The
flops are split by height into two bands of equal count, chain 0 to the
north, and each band is walked in 15 µm stripes, alternately east and west,
so that both ends of a chain lie at the west edge beside the scan pins.
Every scan input and output pin gets a ``sg13g2_buf_1``, and the tie cell
that held ``scan_out`` low in the RTL is removed. ``scan_en`` drives every
scan enable and the test enable of every clock gate. All engine flops are
clocked on the rising edge of one tree, so the chains need no lockup latch,
and the shift paths get hold repair with the functional ones.

The chains of run E5 are listed below.

======== ======= ================================================ ================================
Chain    Flops   First flop                                       Last flop
======== ======= ================================================ ================================
0        3,377   ``u_reader.rsp_data_q[26]``                      ``u_reader.wc_q[0][24]``
1        3,377   ``u_reader.wc_q[0][21]``                         ``g_poly[1].u_poly.g_poly[0].c2_q[7]``
======== ======= ================================================ ================================

2.4 Clock tree
--------------

The engine has one tree from ``core_clk`` to every flop, the clock gates
and the model table. From run MS4 on, the tree starts at the clock pin at
mid-height of the west edge. It is built with leaves of at most 7 flops
within 50 µm (``sg13g2_buf_8``), clock gates clustered in eights within
200 µm, repeaters every 400 µm on straight runs and a buffer at every
branch point within 100 µm. The tree builder puts the clock gates and the
table on a branch of their own. The figures of runs E5 and MS4, routed and
extracted, are listed below. MS4's are read on the SPEF of its repair on
the routed database. The table's clock pin stays on the tree builder's net.

==================================== ============= ============= ============= =============
Item                                 E5, slow      E5, fast      MS4, slow     MS4, fast
==================================== ============= ============= ============= =============
earliest register                    2.074 ns      0.924 ns      1.87 ns       0.82 ns
latest register                      2.392 ns      1.073 ns      2.41 ns       1.05 ns
spread over the registers            0.318 ns      0.148 ns      0.54 ns       0.24 ns
clock tree path of the timing view   1.79, 2.13 ns 0.86, 1.01 ns 1.74, 2.15 ns 0.79, 0.97 ns
tree cells                           2,368         --            2,961         --
tree area                            106,313 µm²   --            111,870 µm²   --
==================================== ============= ============= ============= =============

The register figures include about 0.2 to 0.4 ns that the SDC's
``sg13g2_buf_4`` adds at the clock port. The timing views leave that
driver out, so the top sees the clock tree path (min, max) given in the
table. The tree of MS4 is neither shorter nor smaller than that of E5, and
its spread is wider. Trials of the tree builder's settings on MS3's placed
engine stayed within its run-to-run spread of 2.5 to 2.7 ns at the
placement estimate, and repeaters every 400 µm without branch buffers left
one buffer driving up to 32 sinks (*Engine clock tree*, runs K1 and E7).
The planned 1.2 ns and the 0.3 ns share of the skew need a tree of the
engine's own, built by script.

3 Top floorplan
===============

3.1 Die
-------

The floorplan follows the data flow from west to east. The widths of the
strips and the band are the plan's, and the macro column and the engine
column take the macro sizes. The height is set by the four engines and
their three channels. The x coordinates below are the west edges of each
region [T5].

.. table:: Top regions, west to east

   ================= ============ ============ ===================================================
   Region            x (µm)       Width (µm)   Contents
   ================= ============ ============ ===================================================
   margin            0            10.08
   west strip        10.08        100.00       lane pins, capture fences, lane trees
   macro column      110.08       824.48       four SRAM pairs, 20 µm clear of the SRAMs each side
   crossbar band     934.56       260.16       crossbar, register port, epoch, ``core_clk`` trunk
   engine column     1194.72      1640.16      four engines
   east strip        2834.88      60.00        beam FIFOs beside their pins
   margin            2894.88      10.08
   ================= ============ ============ ===================================================

The die is 2904.96 x 4498.20 µm. Its core height is four engines and three
channels of 30.24 µm (4 x 1096.20 + 3 x 30.24 = 4475.52 µm, a whole number
of rows), with 11.34 µm margins. The plan's 2.5 x 3.3 mm assumed the
smaller engine.

3.2 Macros
----------

Each antenna's two banks form a pair 480 µm high: bank 0 at the bottom in
orientation MX with its pins up, a 97.32 µm channel for the packer, the
address and write-data registers and the read-data registers, and bank 1
above in R0 with its pins down. The four pairs are centred in the four
quarters of the core height, antenna 0 at the north, and the engines are
stacked in the same order, engine 0 at the north. The placed y coordinates
of the lower edges are listed below [T5].

.. table:: Macro rows

   ======== ============== ============== ==============
   Index    Bank 0 y (µm)  Bank 1 y (µm)  Engine y (µm)
   ======== ============== ============== ==============
   0        3687.18        3976.14        3390.66
   1        2568.30        2857.26        2264.22
   2        1449.42        1738.38        1137.78
   3        330.54         619.50         11.34
   ======== ============== ============== ==============

Every macro gets a 10 µm hard placement blockage and cut rows around it.
The blockages are added after ORFS's macro placer has found all macros
fixed, because the placer counts them against the free area
(*Top floorplan and placement bring-up*, section 2).

3.3 Pins and fences
-------------------

Lane K's clock and data pins lie on the west edge within the height of
antenna K's pair, and ``lane_rst_n`` anywhere on the west edge. Beam N's
pins lie on the east edge within the height of engine N. ``core_clk`` lies
on the west edge at mid-height, within 2 µm of the middle of the 638.58 µm
gap between the pairs of antennas 2 and 1 (y = 2249.01 µm), so that its
feed reaches the crossbar band without crossing an SRAM (section 5). The
resets, epoch, register port, ``reg_clk`` and test pins lie on the south
edge under the crossbar band (x = 934.56 to 1194.72 µm).

Each lane's receive logic (``u_lane_rxK``, 26 cells, its capture flops
among them) is held in an inclusive fence 40 µm wide at the west edge over
the height of antenna K's pair. The fences are created after global
placement and legalized by the detailed placer, whose optimizer is left
off at the top because it moves fenced cells out again.

3.4 Scan chains
---------------

Each of the eight top chains runs from ``scan_in[i]`` into
``scan_in[i % 2]`` of engine ``i / 2``, as the RTL connects it, and from
that engine's ``scan_out`` through a segment of the top's own flops to
``scan_out[i]``. The engine pins keep the nets of the RTL, so equivalence
checking sees no change at them. The segments are stitched after global
placement by ``flow/scripts/top_scan.tcl``, after the lane fences have
moved their cells. Chain ``2k`` takes lane ``k``'s flops and chain 7 the
register port's front end, and the core flops fill every segment to the
same size, north to south, so that each segment lies near its engine. The
core flops of a segment are ordered by a nearest-neighbour walk from the
engine's scan output pin. A synchronizer's stages stay together in that
order, so that a first stage drives no other flop's scan input.

Every chain starts on the engine's first flop and ends on a single
``core_clk`` flop of the top, the one nearest the scan output pin. In
shift mode the lane and register trees carry ``core_clk`` through their
clock muxes. A lockup latch (``sg13g2_dllrq_1``, open while its clock is
low, ``RESET_B`` tied high) is put where a segment leaves the core tree for
a lane or register branch, ahead of each lane's four falling-edge capture
flops (which would otherwise take the same bit as the flop before them),
and where the register branch hands back to the core tree. A falling-edge
flop hands over to the rising core flop after it half a cycle later, so no
latch is needed there. The latches are listed under ``[[allow]]`` in
``signoff/mspa_top.toml``. Runs T4 and T5 put the segments ahead of the
engines instead, which sign-off's equivalence check reports as eight
changed engine inputs.

The segments of run T7 are listed below.

======= ============ ============= ================ =====================
Chain   Top flops    Lockups       After            Top branch
======= ============ ============= ================ =====================
0       460          2             ``u_engine0``    lane 0
1       460          0             ``u_engine0``
2       460          2             ``u_engine1``    lane 1
3       460          0             ``u_engine1``
4       460          2             ``u_engine2``    lane 2
5       460          0             ``u_engine2``
6       460          2             ``u_engine3``    lane 3
7       459          2             ``u_engine3``    register port
======= ============ ============= ================ =====================

With the engine's two chains of 3,377 flops, every chain holds 3,836 or
3,837 flops.

4 Power grid
============

4.1 Engine grid
---------------

Metal1, Metal5 and TopMetal2 run horizontally in the kit's LEF and
TopMetal1 vertically, so the vertical TopMetal1 straps join the rails to
every horizontal layer above them. The engine grid is listed below.

.. table:: Engine grid

   ============ ============ =========== ============ ==================================================
   Layer        Direction    Width (µm)  Pitch (µm)   Use
   ============ ============ =========== ============ ==================================================
   Metal1       horizontal   0.44        3.78         rails on the row edges, via stacks to TopMetal1
   Metal5       horizontal   2.00        75.6         core straps centred between two rails, joined
                                                      to TopMetal1
   Metal5       horizontal   2.00        12.0         over the model table, across its Metal4 VDD!,
                                                      VDDARRAY! and VSS! pins, joined to TopMetal1
   TopMetal1    vertical     2.20        75.6         straps over the whole partition, the supply pins
   ============ ============ =========== ============ ==================================================

Because Metal5 is parallel to the rails, a core strap over a rail would
take the room of that rail's via stack to TopMetal1. The rails lie on row
edges at multiples of 3.78 µm, so a strap centre is placed half a row
(1.89 µm) above a row edge. A 2.00 µm strap then ends 0.67 µm short of
each neighbouring rail and 0.58 µm short of the 0.62 µm Metal5 pad of its
stack, against the Metal5 spacing of 0.21 µm. The VDD and VSS straps
alternate every 37.8 µm, which is ten rows, so every strap of both nets
keeps this position. The straps cannot meet the rails, so they are joined
to TopMetal1 only, where each crossing of a strap and a TopMetal1 strap of
its own net carries a via array.

The core straps end at the outermost TopMetal1 straps of their own net,
and next to the model table at the last one before the table's macro grid.
They take 2 of every 37.8 µm of Metal5, about 5% of its tracks.

4.2 Top grid
------------

The top grid is listed below. The SRAM obstructions end at Metal4, so the
TopMetal1 straps pass over the SRAMs. The engine abstracts block TopMetal1,
so over each engine only the TopMetal2 straps run, with vias down onto the
engine's TopMetal1 pins.

.. table:: Top grid

   ============ ============ =========== ============ ==================================================
   Layer        Direction    Width (µm)  Pitch (µm)   Use
   ============ ============ =========== ============ ==================================================
   Metal1       horizontal   0.44        3.78         rails on the rows
   Metal5       horizontal   2.00        12.0         over each delay-buffer SRAM, across its Metal4
                                                      supply pins, joined to TopMetal1
   TopMetal1    vertical     2.20        75.6         the top's own regions, stopping at the engines
   TopMetal2    horizontal   4.00        60.0         the whole die, supply pins at the die edge
   ============ ============ =========== ============ ==================================================

4.3 IR drop
-----------

The specification allows a static drop of 3% on each rail. The drops of the
two levels add, so the limit is shared as 1.5% inside the engine and 1.5%
at the top, which is 18 mV at the typical 1.2 V supply.

At placement the drop is only estimated, with every input toggling in 10%
of the cycles and the supplies fed over all top straps. The figures are
listed below.

.. table:: Placement IR estimates at the slow corner

   ========= ========== ================= ================= ==========
   Level     Power      VDD average drop  VDD worst drop    Run
   ========= ========== ================= ================= ==========
   engine    193 mW     0.91 mV           77.5 mV (7.2%)    E3
   engine    158 mW     0.74 mV           44.2 mV (4.1%)    G2
   top       39.4 mW    0.20 mV           5.9 mV (0.55%)    T3
   ========= ========== ================= ================= ==========

The engine's worst figure comes from a few gates to which the propagated
activity gives an unrealistic power (0.37 mW for one nand2 in a trial at
20% input activity), and the top's figure leaves out the engines, whose
abstracts carry no power. The G2 figure was taken on the global placement
legalized in memory, before the repair adds its buffers. With the sources
on every TopMetal1 strap it is the same with and without the Metal5 core
straps (*Engine grid with Metal5 core straps*).

Sign-off's ``ir`` check runs the testbench workload on the routed engine
and feeds each rail over its TopMetal1 pin shapes. The engine of run E4
draws 26.45 mW (13.99 mW of it in the clock tree) and drops 1.05 mV
(0.087%) on its worst rail, well inside its 1.5% share. The E4 grid had
Metal5 only over the model table, and sign-off's ``grid`` check passes on
it. The grid of section 4.1 has not yet been through sign-off.

5 Clock plan
============

``core_clk`` enters on the west edge at mid-height. A feed runs east to the
middle of the crossbar band, and a trunk runs from there north and south
along the band. Taps on the trunk drive the band, the SRAM channels, the
engine pins and, through the outer engine channels, the beam FIFOs in the
east strip. The budgets are listed below.

.. table:: core_clk budgets

   ======================================== ================
   Item                                     Budget
   ======================================== ================
   insertion, pin to every flop and SRAM    at most 5.1 ns
   insertion inside an engine               about 1.2 ns
   insertion to the top's flops             about 3.0 ns
   skew over all sinks                      at most 0.8 ns
   skew inside an engine                    0.3 ns
   skew over the top's own sinks            0.3 ns
   skew between the levels                  0.2 ns
   SRAM clock pins against their registers  at most 0.1 ns early
   ======================================== ================

Each engine's clock pin must be reached earlier than the top's registers by
the engine's own insertion, so that the engine's registers are clocked with
the top's. The top's registers are therefore delayed to the engine pins'
arrival plus that insertion (section 5.3).

Each lane has its own small tree, from the pin through the test clock mux
to the capture flops in its fence and the FIFO write side. Its insertion
must stay at most 1.5 ns and within 0.6 ns of each data pin's delay to its
capture flop at both corners (section 5.2).

The Liberty fanout limit of 8 applies to clock buffers too, so every tree
is built with clusters of at most 8 sinks. The flow's own repair after the
tree is skipped, and ``post_cts.tcl`` sets ``::clock_tree_built``, reads
the SDC again and repairs with the propagated clocks. Clock nets are routed
on Metal4 and above, because the long branches lost up to 1 ns each on
Metal2 and Metal3 (*Top from placement to GDS*, section 3.2).

5.1 Trunk
---------

The trunk is built by ``flow/scripts/top_clock_tree.tcl`` before the tree
builder runs. Every point is derived from the floorplan, and the pin and the
engine clock pins are read from the database. The feed runs at the height
of the middle engine channel, which is also the middle of the gap between
the pairs of antennas 2 and 1. The north and south nodes lie at the heights
of the two outer channels (1126.44 µm either side), and the antenna taps at
the middle of each SRAM pair, which is the channel between its two banks.
The points are listed below for the floorplan of section 3, as placed
before legalization.

.. table:: Trunk points

   ================= ============ ============ ==================================================
   Buffer            x (µm)       y (µm)       Drives
   ================= ============ ============ ==================================================
   clock_feed        10.08        2249.10      the feed to clock_center
   clock_center      1064.64      2249.10      clock_north, clock_south, gap tap 1
   clock_north       1064.64      3375.54      antenna taps 0 and 1, gap tap 0, engine taps 0
                                               and 1, clock_channel_north
   clock_south       1064.64      1122.66      antenna taps 2 and 3, gap tap 2, engine taps 2
                                               and 3, clock_channel_south
   clock_channel_*   2014.80      3375.54,     the strip buffer at the channel's east end
                                  1122.66
   clock_strip_*     2864.88      3375.54,     beam taps 0 and 1, or 2 and 3
                                  1122.66
   antenna tap K     1064.64      3927.33,     band and SRAM channel of antenna K
                                  2808.45,
                                  1689.57,
                                  570.69
   gap tap K         1044.64      3375.54,     band and macro column between pairs K and K + 1
                                  2249.10,
                                  1122.66
   beam tap K        2864.88      middle of    beam FIFO and lockup latches of engine K
                                  engine K
   engine tap K      beside the   pin          the clock pin of engine K
                     pin
   ================= ============ ============ ==================================================

Every trunk buffer is an ``sg13g2_buf_16``, fixed on the site nearest its
point, because the tree builder moves a placed driver of a listed net to
the middle of its sinks. The gap taps stand 20 µm west of the trunk nodes.
The lengths follow from the points. The feed is 1054.6 µm, each half of the trunk 1126.4 µm, and the
antenna taps lie 551.8 to 567.1 µm beyond the north and south nodes, so an
antenna tap is at most 2748 µm and four buffers from the pin. A beam tap is
4544 µm and six buffers from the pin, over a channel run of 1800.2 µm with
one repeater halfway and a last leg of 563.2 µm.

The insertion of the trunk is that of its buffers. On TopMetal1 (0.021 Ω
per square, 1.64 µm wide, about 0.11 pF/mm from the kit's LEF) a 1.1 mm
segment has 14 Ω and 0.12 pF, which adds under 1 ps. The flow estimates
clock wires as Metal4 (0.63 Ω/µm, 0.17 fF/µm), where the same segment adds
about 70 ps. An ``sg13g2_buf_16`` driving 0.2 to 0.4 pF takes 0.20 to
0.24 ns at the slow corner and 0.09 to 0.12 ns at the fast corner
(Liberty), so the four stages to an antenna tap take about 0.9 ns and
0.45 ns, and the six to a beam tap about 1.4 ns and 0.7 ns. Run TC1 gives
the arrivals below on placement estimates.

.. table:: Trunk arrivals of run TC1, placement estimates

   ================================ ============ ============
   Point                            slow (ns)    fast (ns)
   ================================ ============ ============
   clock_center input               0.230        0.127
   clock_north, clock_south input   0.550        0.305
   antenna, gap and engine taps     0.852 to     0.432 to
                                    0.933        0.509
   clock_strip_* input              1.179        0.627
   beam taps                        1.386        0.730 to
                                                 0.731
   ================================ ============ ============

5.2 Taps and branches
---------------------

Every ``core_clk`` sink is moved onto a tap by its position. An engine clock
pin goes to its engine tap. A sink in the east strip goes to the beam tap of
the nearest engine, and every other sink to the nearest of the seven antenna
and gap taps by height. The SRAM clock pins are taken off before
(``sram_clocks.tcl``) and joined to a leaf of their own delay buffer's tree
afterwards, as before. The lane and register clock muxes take ``core_clk``
on the taps of their height, so each lane mux is reached through its
antenna tap and the register mux through antenna tap 3.

The tree builder then runs with ``-clk_nets`` on the 11 antenna, gap and
beam tap nets and on the output nets of the five clock muxes, because with
a list of nets it does not follow a mux to the lane and register trees. The
cluster settings of the flow are passed again, since ``CTS_ARGS`` replaces
them, and clock net repair is left out, because it would buffer the trunk
again. The sinks of run TC1 are listed below by tap.

.. table:: Sinks by tap, run TC1

   ============ ======== ======== ======== ========
   Tap          0        1        2        3
   ============ ======== ======== ======== ========
   antenna      266      481      656      406
   gap          100      512      229      --
   beam         146      146      146      147
   ============ ======== ======== ======== ========

The antenna taps include the lane muxes and antenna tap 3 the register mux.
The middle gap tap holds the crossbar's response registers, which lay 0.34
ns behind the mean of antenna tap 2's tree before the gap taps were added.

5.3 Balance against the engines
-------------------------------

After the tree is built, ``flow/scripts/top_clock_balance.tcl`` reads the
engine's insertion from its timing views, as the mean of the
``min_clock_tree_path`` and ``max_clock_tree_path`` rise values of the
``core_clk`` pin. Each engine group is taken at its pin's arrival plus that
mean, and each other group at the mean arrival of its registers. At the
slow corner every group is brought to the latest group's mean by buffers
(``sg13g2_buf_2``, about 0.09 ns) added at the head of the chain ahead of
its tap buffer. Each group's first buffer measures its step, and the target
stays fixed, so no group is pushed past it. Delay cells would take a fifth
of the cells, but the SRAM clock pins are hung on leaves by a walk up the
tree through buffers alone (``post_cts.tcl``), so the chains hold buffers
only.

With the engine of MS3 (1.83 to 2.18 ns in the slow view) the engine groups
were the latest at 3.13 to 3.21 ns, and the top's groups lay at 1.24 to
2.08 ns. TC1, which still used delay cells, added 16 of them and 57 buffers, after which every group's
mean lay within 3.182 to 3.288 ns at the slow corner on placement
estimates. An engine with a shorter insertion needs fewer cells, and where
the engine groups are early their own taps get the delay instead.

5.4 Tree as built
-----------------

The figures of run TC1 and of the tree of MS3 are listed below at the same
stages. The engine's registers are taken as its pin's arrival plus the
clock tree path of its view, and every arrival is midway between the early
and the late one.

.. table:: core_clk tree at global route, MS3 against TC1

   ==================================== ============= ============= ============= =============
   Item                                 MS3, slow     TC1, slow     MS3, fast     TC1, fast
   ==================================== ============= ============= ============= =============
   top registers and SRAMs (ns)         4.073 to      2.968 to      1.890 to      1.336 to
                                        5.018         3.302         2.720         1.614
   spread over the top's sinks (ns)     0.946         0.334         0.830         0.279
   engine clock pins (ns)               2.279 to      1.055 to      1.336 to      0.566 to
                                        2.954         1.234         1.469         0.663
   engine registers (ns)                4.104 to      2.880 to      2.184 to      1.414 to
                                        5.129         3.409         2.470         1.663
   flat insertion (ns)                  5.129         3.409         2.720         1.663
   flat skew (ns)                       1.057         0.529         0.830         0.328
   beam and epoch port registers,       0.819         0.110         0.565         0.124
   spread (ns)
   SRAM clock pins against their        -0.029 to     -0.021 to     -0.017 to     -0.017 to
   registers (ns)                       +0.051        +0.073        +0.064        +0.062
   buffers, inverters and delay cells   898           873           898           873
   ==================================== ============= ============= ============= =============

The figures come from OpenSTA on each global-routed database, routed again
in the same session, with the functional SDC read in sign-off's manner and
the engines' slow and fast views. With MS3's engine the engine registers
spread 0.35 ns at the slow corner by themselves, which leaves about 0.45
ns for the rest of the skew. The longest engine branches run 1090 µm from
the north and south nodes to the pins of engines 0 and 2 at the top of
their west edges, and in a trial their arrival differed by up to 0.3 ns
between two global routes of one database. Engine pins at the middle of the
west edge shorten those branches to 563 µm.

The global router put the trunk nets mostly on Metal4 and Metal5 and only
a few segments on TopMetal1, because the flow gives every clock net the
same layers (Metal4 to TopMetal1) and this release of the router takes no
layer range for a single net. No figure of this tree has yet been taken
from a detail-routed and extracted layout.

5.5 Trim on the routed database
-------------------------------

The balance of section 5.3 works on placement estimates and in steps of one
buffer, so it leaves the top's groups some way above the engines. In the
flat session of run MS11 the engines' registers arrived at 3.178 ns on
average at the slow corner and the top's 3,233 sinks at 3.331 ns (1.417
against 1.488 ns fast). The port budgets count from the register nearest the
mean arrival (``at_mean_arrival``): sign-off, with the engines as views,
took it among the top's sinks, and the flat session among all 30,101 sinks,
of which the engines hold 89%, so its reference lay 0.14 ns earlier and
flat timing missed ``beam0_q[1]`` setup and ``epoch`` hold.

The first round of the top's repair on the routed database
(``flow/scripts/top_engine_trim.tcl``, sourced by ``eco.tcl`` when
``MSPA_ECO_ENGINE_TRIM`` is 1) therefore reads, on the routed input's
extraction at the slow corner, the mean arrival of the top's own
``core_clk`` sinks and each engine's pin arrival plus the midpoint of its
view's clock tree path. Sinks that another clock also reaches (the lane
registers behind the test clock muxes, which the flow leaves free) are left
out. Where an engine is more than 0.015 ns early, a ``sg13g2_buf_16`` goes
between the engine's tap buffer and its pin, so that the pin keeps the
driver that the tree gave it, and further steps try another
``sg13g2_buf_16`` ahead of it or each size of the tap buffer, which then
drives a single input, while the error shrinks. A ``sg13g2_buf_8`` driving
the pin in place of the tap took its slow slew from 0.082 to 0.130 ns in a
trial, which is why the pin's driver is held. The tap's net to the pin is
4 µm long, so cutting it loses no wire that the extraction had timed.

In run MS12 the top's 3,241 sinks lay at 3.372 ns and the engines at 3.178
to 3.192 ns; two ``sg13g2_buf_16`` per engine brought them to 3.364 to
3.379 ns. The repair that follows in the same round mends the paths between
the levels that the later engine clock moves. The midpoint of the view's
clock tree path stands for the mean of the engine's registers. On MS11's
routed input, before the trim, it put the engines at 3.178 to 3.192 ns
slow and 1.443 to 1.453 ns fast, and MS11's flat session, on the layout
after that run's repair, found the engines' registers at 3.178 ns slow and
1.417 ns fast on average; the two were not read on the same database.

5.6 Skew trim on the routed database
------------------------------------

The tap groups of section 5.3 are balanced on placement estimates, but
their trees are routed afterwards, and the routed trees do not keep the
estimate's spread. The antenna 1 and antenna 2 trees reach their far
leaves 0.4 to 0.5 ns later than the estimate puts them, where one level-5
buffer of the antenna 2 tree drives 1.8 mm of mostly Metal5 wire to four
leaf buffers, while the beam trees come out earlier than their estimate.
Before repair, the routed top of run MS18 read a skew of 0.902 ns at the
slow corner, from the engines' earliest registers to
``u_delay_buffer3.bank_enable[1]`` (antenna 2 tap, behind a far-sink
buffer).

The repair on the routed database therefore trims the skew of both levels
at the tap chains (``flow/scripts/top_skew_trim.tcl``, sourced by
``top_engine_trim.tcl``). On the extraction, every top ``core_clk`` sink is
traced up its tree to its tap buffer, and each of the eleven tap groups is
read from its earliest to its latest sink; the engines are counted at the
top's mean with the spread of their view's clock tree path, since the
engine trim of section 5.5 brings them there in the first round. While the
slow-corner skew stays above its target of 0.65 ns, one step is taken at a
time: the delay cell next to the tap comes out of the chain of the group
that holds the latest sink, or one more ``sg13g2_buf_2`` goes in next to
the tap of the group that holds the earliest, whichever leaves the smaller
skew by the delay of that cell. A cell comes out only while another delay
cell drives it, so only the chain's last net, between cells that stand side
by side, is cut or joined, and the extracted wires of the trees stay as
they were timed.

Each round of the repair routes every signal net again, the clock nets
included, so the skew is read again on each round's extraction at the slow
and the fast corner. A skew over 0.75 ns (the limit of 0.8 ns less a
margin of 0.05 ns) counts as a violation: the next round trims again, and
a round with less excess skew wins over one with more, after antenna, slew
and capacitance violations and before the worst negative slack. In run
MS18 round 1 moved three cells (0.715 ns after its routes), round 2's
routes took the antenna 2 group to 0.838 ns, and round 3 took one more
cell out of its chain and was kept at 0.655 ns slow and 0.434 ns fast
(*Run MS18*, section 3). What is left is the spread inside the antenna 2
tree.

5.2 Lane trees
--------------

The lane trees are built by hand (``lane_trees.tcl``) after the tree
builder has run, and the builder's own lane branches are taken out first.
Each lane is built from the cells listed below. The capture flops and the
cells in front of them are held in the lane's fence.

.. table:: Cells of one lane tree

   ============================== ============================= ===============================================
   Stage                          Cells                         Loads
   ============================== ============================= ===============================================
   pin to mux                     4 x sg13g2_dlygate4sd1_1      the clock mux input ``A0``
   clock mux                      sg13g2_mux2_2 (RTL)           the three cells below
   rising capture                 sg13g2_buf_4                  4 ``in_phase`` flops
   falling capture                sg13g2_inv_2                  4 ``quadrature`` flops
   other branches                 sg13g2_buf_2                  receive logic and FIFO trunk
   receive logic                  sg13g2_buf_8                  2 synchronizers, overflow flop, lockup latch
   FIFO trunk                     sg13g2_buf_8 every 250 µm     along the channel between the lane's banks
   FIFO write side                2 levels of sg13g2_buf_8      79 flops in clusters of at most 8
   each data pin                  4 x sg13g2_dlygate4sd1_1,     the ``in_phase`` and ``quadrature`` flop of
                                  5 x sg13g2_buf_2              its bit
   ============================== ============================= ===============================================

A data pin's chain repeats the four delay cells ahead of the clock mux, and
its five buffers stand for the mux and the capture cell. Clock and data
therefore pass through the same kinds of cell and keep their match at both
corners. The tree builder's branches of run MS3, with long wires and
sg13g2_buf_16 cells against one sg13g2_buf_1 on each data pin, matched only
at the fast corner. The placer puts each lane FIFO at the east end of its
lane's SRAM channel, by the crossbar band and about 900 µm east of the
fence, so the FIFO write side is reached over a trunk and is clocked up to
1.2 ns after the capture flops at the slow corner. Only the capture flops
are port registers of the lane clock, and the paths from them into the FIFO
are repaired for hold with the rest of the design.

In ``shift`` the capture flops are clocked by ``core_clk`` through the mux
input ``A1``, which skips the four delay cells ahead of ``A0``. The data
pins keep their full chains, so the delay cells are also the hold margin of
the lane pins against ``core_clk`` in ``shift``. That margin holds only if
``core_clk`` reaches each mux input no later than the mean arrival at the
top's registers, at every corner. The lane flops follow the mux input by
0.56 ns at the slow corner and 0.32 ns at the fast corner.

The figures of run L2 at global route are listed below, read with wires
estimated from the global route (*Lane trees matched to their data*).

.. table:: Lane trees of run L2, global-route estimates

   ==================================== ================ ================ ================
   Item                                 Limit            Slow             Fast
   ==================================== ================ ================ ================
   insertion to the capture flops       at most 1.5 ns   1.15 to 1.27 ns  0.48 to 0.53 ns
   clock to data, worst flop            at most 0.6 ns   0.237 ns         0.105 ns
   shift hold, lanes 0 and 1            at least 0       +0.972 ns        +0.334 ns
   shift hold, lanes 2 and 3            at least 0       -0.562 ns        -0.826 ns
   ==================================== ================ ================ ================

Lanes 2 and 3 miss because ``core_clk`` reaches their mux inputs 0.7 to
0.8 ns after the mean register arrival, over a chain of 18 delay buffers of
the ``core_clk`` tree.

5.2 Long buses of the crossbar band
-----------------------------------

The register port's write, address, data and request nets, the 256 read
data nets from the bank muxes and the 256 nets into the response registers
run up and down the crossbar band. Each is built at global route as a
vertical spine at the median x of its loads. A ``sg13g2_buf_4`` stands
beside the driver and then every 400 µm along the spine, and a driver in
an SRAM channel reaches the spine through taps about 400 µm apart. The
spacing of least delay is the square root of 2 R (Cin + Cout) / (r c).
With R = 1.09 kΩ and Cin = Cout = 3.5 fF for the buffer at the slow
corner, and r = 0.63 Ω/µm and c = 0.166 fF/µm on Metal4, it is 380 µm.
Each bank select drives a
``sg13g2_buf_8`` beside it and then one ``sg13g2_buf_16`` among its 64
muxes, which drives one ``sg13g2_buf_4`` for each eight of them (*Top
repair at global route*).

5.3 Antenna diodes
------------------

A net that crosses a hardened edge carries metal on both sides, and neither
level's ``check_antennas`` sees all of it. The engine abstract has no
antenna values, and the outside of a level's own ports is routed later. The
kit's antenna deck also passes a gate once any diode joins its net, even
through a higher metal than the long wire. Before global routing each level
therefore gets an ``sg13g2_antennanp`` beside every gate on the net of one
of its own ports (clock ports excepted), beside every SRAM input that a tie
cell does not drive, and at the top beside every engine input and every gate
that an engine output drives (``block_diodes.tcl``). Placed beside the gate,
the diode is joined on the lowest metals, whichever way the outside wire
comes in. The repair rounds on the routed database add a diode wherever
their new gates lack one within 50 µm. In the engine's global-route step of run
MS17 the script added 382 diodes at port gates and 43 at the model table,
whose other 110 inputs are tied.

6 Flow settings
===============

The settings that differ from the ORFS defaults of the platform are listed
below by stage.

.. table:: Flow settings

   ============== ============================================ ==========================================================
   Stage          Setting                                      Reason
   ============== ============================================ ==========================================================
   synthesis      ``ABC_AREA = 1``                             the stock delay script gives slower logic on this kit
   synthesis      slow-corner Liberty                          setup is judged there
   synthesis      ``SYNTH_BLACKBOXES = mspa_engine`` (top)     the engine enters the top as its abstract
   floorplan      ``REMOVE_ABC_BUFFERS = 1``                   ABC's buffers are left to the resizer
   floorplan      ``scan_replace`` in ``POST_FLOORPLAN_TCL``   it crashes once the grid exists
   floorplan      tracks 0.48 x 0.42 µm on Metal1 to Metal5    the platform's tracks miss the cells' pin grid
   floorplan      layer adjustment 0.65, 0.50, 0.15            Metal2, Metal3, and the layers above
   floorplan      ``MACRO_PLACE_HALO = 10 10``                 keep-out and cut rows around every macro
   placement      ``GPL_TIMING_DRIVEN = 0``                    timing-driven placement fails with scan flops here
   placement      ``GPL_ROUTABILITY_DRIVEN = 0`` (top)         the estimate over the engines diverged
   placement      ``ENABLE_DPO = 0`` (top)                     the optimizer moves fenced cells out
   placement      ``place_repair.tcl`` after detailed place    setup repair, 10% of endpoints (engine), all (top)
   placement      ``PLACE_DENSITY`` 0.62 engine, 0.50 top
   placement      ``scan_stitch.tcl``, ``top_scan.tcl``        chains ordered by location after global placement
   clock tree     ``CTS_CLUSTER_SIZE = 8``                     Liberty fanout limit
   clock tree     distance 100 µm engine, 300 µm top           shorter top tree over the sparse registers
   clock tree     100 µm clusters (top)                        shorter top tree over the sparse registers
   clock tree     ``top_clock_tree.tcl`` (top)                 own trunk and taps, the tree builder below the taps
   clock tree     ``sram_clocks.tcl`` (top)                    SRAMs on the register tree, not the macro tree
   clock tree     ``top_clock_balance.tcl`` (top)              taps delayed to the engines' insertion
   clock tree     ``SKIP_CTS_REPAIR_TIMING = 1``               port budgets follow the propagated clocks
   clock tree     ``lane_trees.tcl`` (top)                     lane trees matched to their data pins
   clock tree     ``post_cts.tcl``                             repair with rebuffer chains removed, then hold
   routing        clock nets on Metal4 and above               long branches were 1 ns slow on Metal2, Metal3
   routing        ``SETUP_MOVE_SEQUENCE`` without rebuffering  no rebuffer chains at global route
   routing        repair on complete global routes (top)       the incremental reroute stopped on GRT-0183
   routing        hold repair on placement parasitics (top)    the resizer's reroute stopped on GRT-0183
   routing        ``reg_clk`` root split in two (top)          the tree builder hung 16 leaves on it
   routing        spines on the band's long buses (top)        section 5.2
   routing        diodes beside port gates and SRAM inputs     outside metal can charge them unseen (section 5.3)
   routing        diodes at the engine pins (top)              the engine abstract has no antenna values
   all            ``CORNERS = slow fast``                      repair sees both corners
   all            ``HOLD_SLACK_MARGIN = 0.05``
   finishing      ``FILL_CELLS`` without decaps
   views          one session for each corner                  several corners give the slow clock-to-output
   views          clock port undriven                          a clock driver is counted into every arc
   ============== ============================================ ==========================================================

7 As built
==========

The figures below are those of run MS11 (``8afba98``), in which both
levels pass the sign-off command with the engine tree of ``417a4cc``,
read from sign-off's own reports of each level. Utilization counts the
placed cells and the macros against the core, without fill cells.

.. table:: As built, run MS11

   ==================================== ==================== ====================
   Item                                 ``mspa_engine``      ``mspa_top``
   ==================================== ==================== ====================
   die                                  1640.16 x 1096.20 µm 2904.96 x 4498.20 µm
   placed cells                         53,547               28,987 and 4 engines
   registers                            6,716                3,679
   cell area                            900,338 µm²          504,777 µm²
   macro area                           49,488 µm²           8,392,593 µm²
   utilization                          53.5%                68.9%
   wire length                          2,133,508 µm         4,684,033 µm
   vias                                 334,499              209,315
   setup slack, slow                    +0.027 ns            +0.014 ns
   hold slack, worst corner and mode    +0.010 ns            +0.049 ns
   static IR drop                       0.06% (0.72 mV)      0.15% (1.78 mV)
   power on the workload                26.7 mW              150.9 mW
   ==================================== ==================== ====================

The top's power includes the engines and SRAMs as macros (107.1 mW). Its
wire length is that of the top's own nets. The engine's utilization is
inside the band of 50% to 54% that its outline was sized for (section 2).

The ``core_clk`` tree as built, measured by the ``flat_timing`` own check
on both final netlists with their parasitics, is listed below.

.. table:: core_clk tree as built, run MS11

   ====== =========== ========= ============== ==============
   Corner Latest (ns) Skew (ns) Top (ns)       Engines (ns)
   ====== =========== ========= ============== ==============
   slow   3.661       0.713     3.116 to 3.661 2.948 to 3.393
   fast   1.686       0.372     1.396 to 1.686 1.314 to 1.524
   ====== =========== ========= ============== ==============
