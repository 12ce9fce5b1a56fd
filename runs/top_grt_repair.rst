.. ===========================================================================
.. top_grt_repair.rst -- top repair at global route and planned buses
.. ===========================================================================

==========================================
Top repair at global route
==========================================

1 Runs
======

Each run below took the top of run MS3 (commit ``301ae65``) and ran the
global route stage again on 4 threads, without detailed routing. GR2 also
placed the top again and built a new clock tree. The other runs started
from MS3's database after the clock tree, so they share its placement and
tree. All figures are at global route, setup at the slow corner and hold
over the slow and fast corners, with the functional SDC read again and
clocks propagated.

.. table:: Runs at global route

   ===== ================================================================= ==============================
   Run   Flow                                                              Outcome
   ===== ================================================================= ==============================
   GR1   repair on complete global routes (``ea7ad27``)                    routed
   GR2   GR1 with registers held beside their pins through placement,      stopped in its final route
         new placement and tree, spines
   GR3   GR1 with the ``reg_clk`` root split and spines for the register   routed
         port and the read data
   GR4   GR3 with spines into the response registers and bank              GRT-0183 in hold repair
         select trees
   GR5   GR4 with taps along the hop from a driver to its spine            routed
   GR6   GR5 with the clock tree's cells fixed during repair               GRT-0183 in hold repair
   GR7   GR5 with hold repair on placement parasitics                      routed, 210 hold endpoints
   GR8   GR7 with a repeater beside every spine's driver                   stopped to free its threads
   GR9   GR8 with hold repaired after a third complete route               GRT-0183 in hold repair
   GR10  GR8 run to the end                                                routed
   ===== ================================================================= ==============================

2 Repair at global route
========================

MS3 skipped repair at global route, because the flow's repair there had
stopped on a clock tree net in T6 and again in the first part of MS3::

   [ERROR GRT-0183] Net delaynet_68_core_clk: heap underflow during 3D maze routing.

The error comes from the global router's 3D maze search. When the search
cannot join the two parts of a net inside the region that an incremental
reroute allows, its queue runs empty, and the router stops instead of
keeping the old route. This is described in the OpenROAD issue "Underflow
error after antenna repair", seen there on an IHP SG13G2 design after
diode insertion. The pull request "grt: recover edge instead of failing on
maze3D" keeps the old route and warns instead, and the installed OpenROAD
predates it. The nets that failed here are links of the ``core_clk`` root's
chain of ``sg13g2_buf_16`` delay buffers. These buffers stand next to each
other, their nets carry the tree's non-default rule and may use only Metal4
to TopMetal1, where the grid straps and the 0.15 adjustment leave little
room, so a small reroute region holds no legal path.

A complete global route rips up and reroutes over the whole grid and has
never stopped on these nets. ``flow/scripts/top_route_repair.tcl`` now
repairs from complete routes. A first route times ``repair_design``, a
second route times setup repair (and hold repair up to GR9), and the
flow's own route then routes the repaired netlist from scratch. Setup repair only sizes and swaps
there, because a net that a repair makes or merges has no route until the
next complete route and is timed without wire.

The resizer still reroutes the nets that it changes through the global
router while it repairs on global route parasitics. In GR4 and GR6 that
reroute reached a link of the root chain during hold repair and stopped::

   [ERROR GRT-0183] Net delaynet_73_core_clk: heap underflow during 3D maze routing.

Fixing every clock cell in place for the repair (GR6) did not prevent it,
so no clock cell had moved, and the net was most likely ripped up because
it shares crowded edges with the nets being rerouted. This was not traced
further. GR1, GR3 and GR5 passed the same step. In GR6 the stop came at the
first step of hold repair, which reroutes the nets that setup repair had
resized.

GR9 legalized after setup repair and routed the whole design a third time,
so that hold repair started with no changed net. It stopped in the same way
after 290 rounds of hold repair. Every run with the spines of section 3
that repaired hold on global route parasitics stopped there, except GR5.
The spines add wiring to the band, where the root chain also stands, so the
crowding there is the likely cause.

GR7 repaired hold on placement parasitics, which never call the router, and
routed to the end. The placement estimate also changes the clock tree's
delays, so it found 5 hold endpoints where the global route estimate had
found 291, and the final route read 210 failing hold endpoints. This is the
flow that is kept, so hold is left mostly to the repair on the routed
database, as in MS3.

3 Register port and configuration buses
========================================

The register port stands at the south end of the crossbar band. Its write,
address, data and request nets feed the engine port registers beside the
four engines, up to 4.4 mm to the north. In MS3 these nets kept the buffers
of placement repair, and the repair on the routed database could not add
better ones::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_regport.read_index\[0\]$_DFFE_PP_/Q
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

``eco.tcl`` reads extracted parasitics and never estimates any, so the
resizer's parasitic source is unset. Its rebuffering then builds no buffer
tree for a net (RSZ-0075, 292 times, 52 of them on ``read_index[0]``), and
every net that the repair changes is timed without wire (EST-0027). This was
read from the resizer's source and the ECO's log and was not reproduced in a
session of its own.

``flow/scripts/top_spines.tcl`` now rebuilds these 46 nets before the first
route. The buffers of placement repair are taken out, and each net becomes
a vertical spine at the median x of its loads, with a ``sg13g2_buf_4``
repeater every 400 µm from the driver, and from GR8 on a first one beside
the driver. Each repeater drives the next one and the loads of its own
stretch. The spacing follows from the buffer and the wire. A
``sg13g2_buf_4`` drives with about 1.09 kΩ at the slow corner and loads
3.5 fF, and Metal4 has 0.63 Ω and 0.166 fF per µm, so the spacing of least
delay, the square root of 2 R (Cin + Cout) / (r c), is 380 µm.

The ``reg_clk`` tree builder hung all 16 leaf buffers on the root buffer,
twice the Liberty fanout limit of 8. ``flow/scripts/top_reg_clock.tcl``
splits them by height onto two new buffers of the root's cell (8 at
y = 79 to 106 µm and 8 at y = 283 to 431 µm), so every leaf gains the same
stage.

4 Buffer read path
==================

In MS3 the failing path ran from the bank select register of antenna 3 to a
response register of engine 1. GR1, routed again in a separate session,
shows the same kind of path at global route::

   u_delay_buffer3.read_word[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.403
   fanout7379/X (sg13g2_buf_4)                                 0.515
   fanout7373/X (sg13g2_buf_1)                                 0.716
   fanout7369/X (sg13g2_buf_1)                                 0.388
   fanout7368/X (sg13g2_buf_1)                                 0.460
   _12320_/X (sg13g2_mux2_2)                                   0.779
   wire6404/X (sg13g2_buf_8)                                   0.462
   _12991_/Y (sg13g2_nand2_1)                                  0.721
   _12992_/Y (sg13g2_nand3_1)   0.416 pF                       3.983
                                                       slack  -2.709

The path has three causes. The select reaches its 64 muxes through four
levels of small buffers, 2.1 ns in all. Each mux output runs up to 3.4 mm
to the select gates of the four engines on whatever layer the router picks.
The last gate of each engine's select, a ``sg13g2_nand3_1``, drives the
wire to its response register alone. The placer also drew the registers
away from their pins. The bank select of antenna 3 stood at x = 896, y =
949 µm, 350 µm above its muxes, and the response registers of every engine
stood between y = 1058 and 3319 µm, up to 1.7 mm from their engine's
pins.

The fixes are made at global route in ``top_spines.tcl``, without changing
the RTL or the placement:

- The 256 mux outputs get the spines of section 3. A mux in the channel
  reaches the spine through taps level with it, about 400 µm apart.
- Each bank select feeds one ``sg13g2_buf_16`` at the middle of its muxes,
  which drives one ``sg13g2_buf_4`` for each eight muxes in x order.
- The 256 nets into the response registers get spines as well.

GR5 had all three and read the same path as follows in a separate route::

   u_delay_buffer3.read_word[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)   0.408
   wire9191/X (sg13g2_buf_8)          0.726 pF                 0.231
   select_4_trunk/X (sg13g2_buf_16)                            1.206
   select_4_5/X (sg13g2_buf_4)                                 0.280
   _11851_/X (sg13g2_mux2_2)                                   0.551
   spine_8627_5/X to spine_8627_1/X (5 x sg13g2_buf_4)         2.411
   _12833_/Y (sg13g2_a22oi_1)                                  0.153
   _12836_/Y (sg13g2_nand3_1)         0.238 pF                 2.507
   spine_15515_1/X (sg13g2_buf_4)                              0.826
                                                       slack  -0.947

The select now costs 1.9 ns and the mux output's 3 mm about 2.4 ns. The
gates that start a spine still drive its first 400 µm alone, the
``sg13g2_nand3_1`` 0.238 pF in 2.5 ns, and the select register drives the
trunk over 350 µm with the crossbar's word gates on the same net. From GR8
on, every spine starts with a repeater beside its driver, and each select
tree with a ``sg13g2_buf_8`` beside its register. In GR10, routed again in a
separate session, the select took 0.86 ns, and every response register met
setup, the worst with +0.06 ns (``u_xbar.rsp_data[235]``)::

   u_delay_buffer3.read_word[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)   0.779
   select_4_launch/X (sg13g2_buf_8)                            0.379
   select_4_trunk/X (sg13g2_buf_16)                            0.222
   select_4_5/X (sg13g2_buf_4)                                 0.259
   _11851_/X (sg13g2_mux2_1)                                   0.208

GR2 held the response registers, the engine port registers and the SRAM
input registers beside their pins through global placement. The address
registers then stood in their SRAM channels, and the path from the
crossbar's steering logic into them, which the placer had split at the
middle of the band, missed by 7.95 ns after setup repair at the repair's
own estimate. GR2 was stopped in its final route, and holding registers
beside their pins was not taken further.

5 SRAM address hold
===================

The SRAM's Liberty table gives an address hold at ``A_CLK`` of up to
0.34 ns at the fast corner and up to 0.85 ns at the slow corner, and a
negative setup (down to -0.24 and -0.74 ns), so the address can be delayed
freely. In MS3 the hold repair on the routed database reported
+0.030 ns at its end, but it ran after setup repair on wire load models
(EST-0027 above), and sign-off then read -0.170 ns at ``A_ADDR[3]`` of
antenna 3. The address registers stand 1.3 to 1.8 mm from their SRAMs, so
``repair_design`` had put strong buffers on those wires, and the changed
nets were timed without wire.

Repaired at global route, the worst address pins read as follows, each
run routed again in a separate session. GR1 and GR5 repaired hold on global
route parasitics, GR10 on placement parasitics.

.. table:: Worst SRAM address hold at global route

   ===== ============================================ ========== ==========
   Run   Pin                                          fast       slow
   ===== ============================================ ========== ==========
   GR1   ``u_delay_buffer2.u_bank1.u_sram/A_ADDR[1]`` +0.07 ns   +0.30 ns
   GR5   ``u_delay_buffer0.u_bank0.u_sram/A_ADDR[7]`` +0.19 ns   +0.47 ns
   GR10  ``u_delay_buffer1.u_bank0.u_sram/A_ADDR[7]`` -0.06 ns   +0.01 ns
   ===== ============================================ ========== ==========

A ``sg13g2_dlygate4sd3_1`` delays 0.27 to 0.35 ns at the fast corner and
covers 16.3 µm². An antenna drives 13 SRAM input nets (9 address bits, 2
bank enables, write and read enable), so even two delay cells on each take
only 424 µm². The channel between the banks of a pair has 77 µm of rows
between the keep-outs over 784 µm, about 60,000 µm², so the cells fit
beside the SRAM pins wherever the repair puts them.

6 Results
=========

The figures of each routed run are listed below against MS3 at global
route and MS3's sign-off. They are the flow's own report after its final
route and antenna repair. MS3 had no repair at global route, and its
sign-off figures come after the repair on the routed database and
extraction.

.. table:: Top at global route

   ========================= ========= ========= ========= ========= ========= ========= =========
   Item                      MS3, GRT  MS3, end  GR1       GR3       GR5       GR7       GR10
   ========================= ========= ========= ========= ========= ========= ========= =========
   worst setup slack (ns)    -4.17     -1.493    -0.91     -1.41     -0.82     -1.10     -4.81
   setup TNS (ns)            -280.27   -6.384    -1.47     -6.25     -5.27     -4.52     -8.22
   failing setup endpoints   203       8         5         12        14        13        8
   worst hold slack (ns)     -0.65     -0.170    -0.13     -0.46     -0.16     -0.36     -0.46
   failing hold endpoints    410       10        24        37        59        210       154
   slew violations           339       41        42        40        37        40        103
   capacitance violations    153       77        20        17        15        11        24
   fanout violations         6         1         3         0         2         1         1
   area (µm²)                8,853,198 8,862,639 8,861,715 8,875,539 8,876,746 8,872,870 8,879,683
   ========================= ========= ========= ========= ========= ========= ========= =========

Every run routed without overflow. The spines and select trees added 1,285
buffers in GR5 and 1,847 in GR10, and took out 189 buffers of placement
repair.

GR10 is the flow as committed (``513af67``). Its repair ended at +0.023 ns
on its own route, but the final route read -4.81 ns on the register port's
read side, which has no spine. The counts come to the read mux from units
spread over the die, and one ``sg13g2_nand3_1`` there drove 0.47 pF::

   u_regport.read_index[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)   0.93
   _21768_/Y (sg13g2_nand3_1)          0.47 pF              4.38
   wire9021/X (sg13g2_buf_8)                                1.07
   _21772_/Y (sg13g2_nand3_1)          0.18 pF              1.94
                                                    slack  -4.81

This is the path that ended MS3's repair on the routed database with
RSZ-0075. Of its 103 slew violations, 55 are at the diodes beside the
engine pins, on the nets from the top's registers into the engines, which
have no spine either. Hold was repaired on placement parasitics and left
154 endpoints at the final route, against 59 in GR5, whose hold repair ran
on global route parasitics.

7 Not checked
=============

No run was routed in detail, extracted or signed off, so every figure here
is the global router's estimate. The same netlist routed again in a
separate session read -2.71 ns where the flow's own report read -0.91 ns
(GR1, ``u_xbar.rsp_data[67]``), because the router put the unbuffered long
nets on other layers. With the spines the two readings of GR5 were -0.95
and -0.82 ns. Most of the remaining slew violations of GR5 are at the
diodes beside the engine pins. The parasitic source of ``eco.tcl`` was not
changed, and the routed database's repair was not run. The lane and core
clock trees were not changed, and the read latency and the testbench were
not run, since no RTL changed.
