.. ===========================================================================
.. make_signoff_ms8.rst -- closure run MS8 of both levels
.. ===========================================================================

Run MS8
=======

1 Run
=====

MS8 is ``make signoff NUM_CORES=8`` in a clone whose build folder was a
copy of MS7's, so every stage whose inputs had not changed was kept. It is
therefore not a run from a clean checkout. Its changes over MS7 are in the
top's clock tree stage (``3955c07``) and the engine's sign-off
configuration, so the engine's flow was kept whole and the top was built
again from its clock tree stage. It ran in two parts, with sign-off on 4
jobs and without ``RELEASE=1``, so ``runs/signoff.csv`` was not written.

Part 1, at ``5935ac1`` (with the pending list of ``8a1691a`` checked out
before the engine's verdict was read), ran from 18:19 to 20:20. The engine's
sign-off ended::

   FAIL  rtl          5 of 6 items passed, 4104 s
   PASS  drc          3 of 3 items passed, 5515 s
   SIGNOFF FAIL mspa_engine (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults

The top's repair on the routed database stopped in its second round::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'port_delay_reg_rdata_21_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net5490

The new delay cells of the register port outputs were held against the
repair's unbuffering, and a held load stops ``repair_design`` from
buffering the wire in front of it. ``d68bc41`` frees them at the start of
the repair, and part 2 ran ``make signoff`` again at that commit from
21:17, with the top's repair as the first stage to run again. Part 2 ran
the engine's sign-off once more and emptied part 1's engine report, so the
engine's figures below are those of part 2.

.. table:: Stage times of MS8 (flow's own logs and file times)

   ============================== ============ =====================
   Stage                          Engine       Top
   ============================== ============ =====================
   synthesis to detailed place    kept         kept
   clock tree                     kept         2.5 min
   global route                   kept         26 min
   detailed route                 kept         28 min
   report, fill                   kept         6 min
   repair on the routed database  kept         part 1: 58 min, then
                                               RSZ-3006; part 2:
                                               about 110 min
   report, GDS, views             kept         about 10 min
   sign-off (4 jobs)              part 2: 131  see section 4
                                  min, beside
                                  the top
   ============================== ============ =====================

2 Engine
========

The engine's databases are those of MS7. Its sign-off in part 2 ended
SIGNOFF OPEN, with 28 checks passed and ``rtl`` open on its tool row::

   OPEN  rtl          5 of 6 items passed, 5096 s
   PASS  drc          3 of 3 items passed, 7862 s
   SIGNOFF OPEN mspa_engine (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults

Setup is +0.128 ns and hold +0.011 ns, DRC has no marker, and LVS, grid,
IR drop (0.07%) and the electrical limits pass. The rtl check failed on
the same netlist in part 1 as well, after ``patience = 3`` was set, and
``--only`` runs on that netlist prove every register (record *Engine rtl
check and register names*, section 5).

3 Top: tree and repair
======================

The top's clock tree stage has three changes, each from a line of MS7's
sign-off. The lane FIFO trunks now run on to their FIFO (record *Lane
clock trees*, section 7). Registers that the tree builder hung on an inner
net of its tree, more than 100 µm from its driver, get a buffer of their
own. Two were found::

   [INFO FLW-0985] u_delay_buffer3.write_enable$_SDFF_PN0_/CLK moved off clknet_5_7_0_clock_tap_antenna2_net_regs (321.6 um from its driver) onto far_sink_clock0.
   [INFO FLW-0985] u_xbar.rsp_word\[30\]$_DFF_P_/CLK moved off clknet_4_13_0_clock_tap_antenna3_net_regs (212.6 um from its driver) onto far_sink_clock1.

In shift mode the register port's flops take ``core_clk`` through the
``reg_clk`` mux from a tap, before the mean arrival, and MS7 missed output
hold at ``reg_rdata[15]`` by 4.7 ps at the fast corner. A delay cell
(``sg13g2_dlygate4sd1_1``) now stands ahead of each of the 33 register
port output buffers. These outputs have 19.7 ns of setup slack in the
functional mode (MS7).

The repair on the routed database started from a better routed top and
kept its second round.

.. table:: Top before and after the repair on the routed database

   ============================= =========== =========== ===========
   Figure (repair's extraction)  MS7 before  MS8 before  MS8 kept
   ============================= =========== =========== ===========
   worst setup slack             -3.426 ns   -2.619 ns   +0.133 ns
   worst hold slack              -0.281 ns   -0.122 ns   +0.043 ns
   slew violations               230         186         0
   capacitance violations        88          73          0
   rounds run                    3           2           --
   ============================= =========== =========== ===========

4 Top: sign-off
===============

``signoff run signoff/mspa_top.toml --only timing -j 4`` ran on the
finished top of part 2 beside the make's own sign-off, in a folder of its
own, and passed every timing check::

   PASS  slack        36 of 36 items passed, 264 s
   PASS  clocks       25 of 25 items passed, 342 s
   PASS  electrical   19 of 19 items passed, 262 s

The three misses of MS7 are closed, as listed below.

.. table:: The top's timing misses of MS7 in MS8

   ======================================= ================ ================
   Item                                    MS7              MS8
   ======================================= ================ ================
   port skew, ``lane_clk1``, slow          0.728 ns         0.355 ns
   port skew, worst lane, slow             0.728 ns (1)     0.355 ns (1)
   clock-pin slew, typical                 178.0 ps         65.5 ps
   output hold, shift mode, fast           -0.0047 ns       +0.129 ns
                                           (``reg_rdata``)  (``beam0_i``)
   setup slack, functional, slow           +0.090 ns        +0.133 ns
   hold slack, worst of modes and corners  -0.005 ns        +0.055 ns
   ======================================= ================ ================

Lane 1's registers now average 1.720 ns at the slow corner, against
1.483 to 1.558 ns for the other lanes, and its capture flops sit at
1.364 ns. The lane FIFO side of lanes 0 and 3 came about 0.1 ns later than
in MS7, whose last trunk segments were unbuffered, and their port skew is
0.288 and 0.308 ns.

The make's own sign-off of the top then ended::

   FAIL  antenna      0 of 1 items passed, 701 s
         fail nets: 1 nets break an antenna rule: spine_8547_4_net on Metal2 at spine_8547_3/A (ratio 254.74, at most 200.00)
   PASS  lvs          11 of 11 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 3950 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL mspa_top (not signed off): 28 passed; failed: antenna; open: levels; not applicable: lock, frozen, rebuilt, faults

DRC has no marker. The 2,048 ``metal1_pin_Offgrid`` markers of MS7's top
lay inside the kit's SRAM of each engine, which the top checked because
the engine's own run had not passed DRC and LVS. With the engine's DRC and
LVS passed on the same GDS, the top no longer looks inside it. One antenna
miss is new and was not repaired. The own checks ``four_state``,
``scan_flush``, ``flat_timing``, ``lane_timing`` and ``read_latency``
passed, and ``partitions`` failed on the engine's utilization (55.1%), as
in MS7. The stage times of the top's sign-off were not taken.
