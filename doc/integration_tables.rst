.. ===========================================================================
.. integration_tables.rst -- generated tables of the integration notes
.. ===========================================================================
..
.. Written by scripts/integration_tables.py from run MS7. Do not edit
.. by hand; run make integration-tables instead.

.. begin outline

The abstract ``mspa_top.lef`` of run MS7 describes the macro as listed below.

.. table:: Macro abstract, run MS7

   =========== ====================================================
   Item        Value
   =========== ====================================================
   class       BLOCK
   size        2904.96 x 4498.20 µm
   origin      not given, so (0, 0)
   site        none
   symmetry    none
   obstruction Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1,
               TopMetal2, x = 0 to 2904.96 µm, y = 0 to 4487.845 µm
   =========== ====================================================

.. end outline

.. begin pins

The 195 signal pins of run MS7 are counted by edge and layer below.

.. table:: Signal pins by edge and layer, run MS7

   ===== ====== ====
   Edge  Layer  Pins
   ===== ====== ====
   west  Metal3 22
   east  Metal3 72
   south Metal2 101
   ===== ====== ====

The north edge has no signal pin in run MS7.

The ports of run MS7 are grouped as below, with the span of the pin centers
along their edge in µm.

.. table:: Port groups and their edge, run MS7

   ==================================================================== ==== ===== ======================
   Ports                                                                Pins Edge  Position (µm)
   ==================================================================== ==== ===== ======================
   ``lane_clk0``, ``lane_data0[3:0]``                                   5    west  y = 3687.60 to 3891.72
   ``lane_clk1``, ``lane_data1[3:0]``                                   5    west  y = 2815.68 to 2913.96
   ``lane_clk2``, ``lane_data2[3:0]``                                   5    west  y = 1530.48 to 1664.88
   ``lane_clk3``, ``lane_data3[3:0]``                                   5    west  y = 595.56 to 691.32
   ``core_clk``                                                         1    west  y = 2250.36
   ``lane_rst_n``                                                       1    west  y = 1098.72
   ``beam0_i[7:0]``, ``beam0_q[7:0]``, ``beam0_ready``, ``beam0_valid`` 18   east  y = 3805.20 to 4331.88
   ``beam1_i[7:0]``, ``beam1_q[7:0]``, ``beam1_ready``, ``beam1_valid`` 18   east  y = 2787.12 to 3297.84
   ``beam2_i[7:0]``, ``beam2_q[7:0]``, ``beam2_ready``, ``beam2_valid`` 18   east  y = 1661.52 to 2175.60
   ``beam3_i[7:0]``, ``beam3_q[7:0]``, ``beam3_ready``, ``beam3_valid`` 18   east  y = 583.80 to 1045.80
   ``reg_ack``, ``reg_clk``, ``reg_req``, ``reg_we``                    4    south x = 1023.36 to 1060.80
   ``reg_addr[11:0]``                                                   12   south x = 1032.96 to 1163.52
   ``reg_rdata[31:0]``, ``reg_wdata[31:0]``                             64   south x = 1028.16 to 1166.40
   ``core_rst_n``, ``epoch``, ``reg_rst_n``                             3    south x = 971.52 to 1024.32
   ``scan_in[7:0]``, ``scan_out[7:0]``                                  16   south x = 1179.84 to 1194.24
   ``scan_en``, ``test_mode``                                           2    south x = 1021.44 to 1178.88
   ==================================================================== ==== ===== ======================

.. end pins

.. begin clocks

The clock arrival that the block presents in run MS7 is listed below. The tree
arcs are the lowest and highest clock tree path of the pin in the Liberty view
of its mode. The mean arrival and the skew are those of sign-off's ``clocks``
check over the port registers of the clock's domain, as that check counts
them.

.. table:: Clock arrival presented, run MS7

   ============= =============== ====== ============== ================= ============== ============== ========== =======
   Clock         Level           Corner Tree arcs (ns) Mean arrival (ns) Port registers Port skew (ns) Limit (ns) Verdict
   ============= =============== ====== ============== ================= ============== ============== ========== =======
   ``core_clk``  mspa_top        slow   0.976 to 3.615 3.192             573            0.357          0.5        PASS
   ``core_clk``  mspa_top        typ    0.644 to 2.432 2.061             573            0.285          0.5        PASS
   ``core_clk``  mspa_top        fast   0.461 to 1.733 1.440             573            0.227          0.5        PASS
   ``lane_clk0`` mspa_top        slow   0.634 to 1.544 1.404             8              0.191          0.6        PASS
   ``lane_clk0`` mspa_top        typ    0.396 to 0.985 0.881             8              0.132          0.6        PASS
   ``lane_clk0`` mspa_top        fast   0.263 to 0.660 0.589             8              0.097          0.6        PASS
   ``lane_clk1`` mspa_top        slow   0.666 to 2.234 2.015             8              0.728          0.6        FAIL
   ``lane_clk1`` mspa_top        typ    0.416 to 1.446 1.274             8              0.484          0.6        PASS
   ``lane_clk1`` mspa_top        fast   0.275 to 0.986 0.853             8              0.340          0.6        PASS
   ``lane_clk2`` mspa_top        slow   0.686 to 1.624 1.501             8              0.282          0.6        PASS
   ``lane_clk2`` mspa_top        typ    0.427 to 1.017 0.929             8              0.176          0.6        PASS
   ``lane_clk2`` mspa_top        fast   0.280 to 0.669 0.606             8              0.113          0.6        PASS
   ``lane_clk3`` mspa_top        slow   0.677 to 1.589 1.462             8              0.186          0.6        PASS
   ``lane_clk3`` mspa_top        typ    0.420 to 1.010 0.915             8              0.131          0.6        PASS
   ``lane_clk3`` mspa_top        fast   0.276 to 0.676 0.610             8              0.100          0.6        PASS
   ``reg_clk``   mspa_top        slow   0.686 to 0.778 0.805             79             0.012          1.2        PASS
   ``reg_clk``   mspa_top        typ    0.442 to 0.506 0.508             79             0.007          1.2        PASS
   ``reg_clk``   mspa_top        fast   0.305 to 0.344 0.342             79             0.004          1.2        PASS
   ``core_clk``  mspa_top, shift slow   2.616 to 4.662 3.242             684            0.490          1.2        PASS
   ``core_clk``  mspa_top, shift typ    1.663 to 3.088 2.091             684            0.362          1.2        PASS
   ``core_clk``  mspa_top, shift fast   1.149 to 2.161 1.459             684            0.245          1.2        PASS
   ``core_clk``  mspa_engine     slow   not handed off 2.162             441            0.075          0.5        PASS
   ``core_clk``  mspa_engine     typ    not handed off 1.380             441            0.050          0.5        PASS
   ``core_clk``  mspa_engine     fast   not handed off 0.946             441            0.034          0.5        PASS
   ============= =============== ====== ============== ================= ============== ============== ========== =======

The ``core_clk`` insertion from the pin to every register and SRAM of both
levels was measured in run MS7 by the ``flat_timing`` check on both final
netlists with their parasitics, with each sink taken midway between its early
and late arrival.

.. table:: core_clk insertion presented at the pin, run MS7

   ====== ============= =========== ========= ============== ============== ==================== =======
   Corner Earliest (ns) Latest (ns) Skew (ns) Top (ns)       Engines (ns)   Top and engine sinks Verdict
   ====== ============= =========== ========= ============== ============== ==================== =======
   slow   2.856         3.636       0.780     2.920 to 3.636 2.856 to 3.322 3,233 and 26,868     PASS
   fast   1.294         1.730       0.436     1.294 to 1.730 1.300 to 1.539 3,233 and 26,868     PASS
   ====== ============= =========== ========= ============== ============== ==================== =======

.. end clocks

.. begin supplies

The supply pins of run MS7 are listed below. A strap spans the full width of
the macro, and it is placed by the lower edge of its shape. An edge shape is a
shorter pin shape at the end of a strap.

.. table:: Supply pins, run MS7

   === ====== ========= ====== ========== ========== ============= ============ ===========
   Net Use    Layer     Straps Width (µm) Pitch (µm) First (y, µm) Last (y, µm) Edge shapes
   === ====== ========= ====== ========== ========== ============= ============ ===========
   VDD power  TopMetal2 74     4          60         49.34         4429.34      148
   VSS ground TopMetal2 75     4          60         19.34         4459.34      150
   === ====== ========= ====== ========== ========== ============= ============ ===========

The supply pins of run MS7 also hold 3 shapes that reach neither edge: VDD on
TopMetal2 at x = 1118.78 to 2859.78 µm, y = 3368 to 3372 µm; VDD on TopMetal2
at x = 1118.78 to 2859.78 µm, y = 2252 to 2256 µm; VSS on TopMetal2 at x =
1156.58 to 2894.88 µm, y = 1116 to 1120 µm.

.. end supplies

.. begin drop

The static drop of each rail inside the block, with ideal supplies at its own
pins, was measured by sign-off's ``ir`` check of run MS7 as below.

.. table:: Static drop inside the block, run MS7

   =============== === ======== ========= ========= ================================================== =======
   Level           Net Drop (%) Drop (mV) Limit (%) Worst at (x, y µm)                                 Verdict
   =============== === ======== ========= ========= ================================================== =======
   ``mspa_top``    VDD 0.138    1.66      1.5       clock_tap_engine2 (1178.64, 1685.37)               PASS
   ``mspa_top``    VSS 0.116    1.39      1.5       clkbuf_3_6_0_clock_tap_beam3_net (2888.88, 895.47) PASS
   ``mspa_engine`` VDD 0.071    0.856     1.5       hold12139 (11.236, 680.084)                        PASS
   ``mspa_engine`` VSS 0.051    0.614     1.5       fanout10388 (1031.01, 925.887)                     PASS
   =============== === ======== ========= ========= ================================================== =======

.. end drop

.. begin scan

The scan chains of run MS7 were traced in the final netlists ``mspa_top.v``
and ``mspa_engine.v``, from each ``scan_out`` bit back through buffers,
inverters, lockup latches and the ``SCD`` pin of each scan flop, and through
the engine's own chains, to a ``scan_in`` bit. They are listed below.

.. table:: Scan chains, run MS7

   ===== =============================== ===================================== ============ ========= ============== ========= =====
   Chain Ports                           Path from scan_in                     Engine flops Top flops Lockup latches Inverters Flops
   ===== =============================== ===================================== ============ ========= ============== ========= =====
   0     ``scan_in[0]``, ``scan_out[0]`` u_engine0 (``scan_in[0]``), top flops 3,358        460       2              0         3,818
   1     ``scan_in[1]``, ``scan_out[1]`` u_engine0 (``scan_in[1]``), top flops 3,358        460       0              0         3,818
   2     ``scan_in[2]``, ``scan_out[2]`` u_engine1 (``scan_in[0]``), top flops 3,358        460       2              0         3,818
   3     ``scan_in[3]``, ``scan_out[3]`` u_engine1 (``scan_in[1]``), top flops 3,358        460       0              0         3,818
   4     ``scan_in[4]``, ``scan_out[4]`` u_engine2 (``scan_in[0]``), top flops 3,358        460       2              0         3,818
   5     ``scan_in[5]``, ``scan_out[5]`` u_engine2 (``scan_in[1]``), top flops 3,358        460       0              0         3,818
   6     ``scan_in[6]``, ``scan_out[6]`` u_engine3 (``scan_in[0]``), top flops 3,358        460       2              0         3,818
   7     ``scan_in[7]``, ``scan_out[7]`` u_engine3 (``scan_in[1]``), top flops 3,358        459       2              0         3,817
   ===== =============================== ===================================== ============ ========= ============== ========= =====

In run MS7 the chains hold 3,679 of the 3,679 scan flops of the top and 6,716
of the 6,716 of the engine netlist, and every engine copy is on two top
chains. The longest chain holds 3,818 flops, so a pattern needs 3,818 shift
cycles, 152.7 µs at the shift period of 40 ns in ``mspa_top.shift.sdc``.

.. end scan

.. begin signoff

The sign-off reports read for run MS7 are listed below with every check that
did not pass.

.. table:: Sign-off reports, run MS7

   =============== ======= ======= ====== =====================================================
   Level           Run     Verdict Passed Not passed
   =============== ======= ======= ====== =====================================================
   ``mspa_top``    release FAIL    24     lvs (error), drc (fail), slack (fail), clocks (fail),
                                          electrical (fail), levels (fail)
   ``mspa_engine`` regular FAIL    27     drc (fail), rtl (open)
   =============== ======= ======= ====== =====================================================

.. end signoff

.. begin views

``make handoff-check`` read the views of run MS7 as listed below.

.. table:: Views of run MS7 as read

   ============ ======== ======================================================== =================
   View         Tool     Read                                                     Verdict
   ============ ======== ======================================================== =================
   LEF          OpenROAD ``mspa_top``, ``BLOCK``, 2904.96 x 4498.20 µm, origin    PASS
                         0.0 0.0, site none, symmetry none, 197 pins (195 signal,
                         2 supply), obstructions on 7 layers
   Liberty slow OpenSTA  593 port arcs against flat timing at 0.001 pF, flat      FAIL, 14 problems
                         parasitics with 1,643 unannotated and 151 partially
                         unannotated drivers
   Liberty typ  OpenSTA  593 port arcs against flat timing at 0.001 pF, flat      FAIL, 14 problems
                         parasitics with 1,643 unannotated and 151 partially
                         unannotated drivers
   Liberty fast OpenSTA  593 port arcs against flat timing at 0.001 pF, flat      FAIL, 10 problems
                         parasitics with 1,643 unannotated and 151 partially
                         unannotated drivers
   GDS          KLayout  top cell ``mspa_top``, 277 cells,                        PASS
                         ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (1 placed),
                         ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (8 placed),
                         ``mspa_engine`` (4 placed), 38 layers, 2904.96 x 4498.20
                         µm
   ============ ======== ======================================================== =================

``make handoff-check`` does not open ``mspa_top.shift.sdc``,
``mspa_top_fast_shift.lib``, ``mspa_top_slow_shift.lib`` and
``mspa_top_typ_shift.lib``. These notes read the shift Liberty views only for
their clock tree arcs, and the shift SDC only for its ``core_clk`` period.

.. end views

.. begin liberty

The worst difference of each port group at the slow corner of run MS7 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, slow corner, run MS7

   ================= ==== ================= ========= ================== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ========== ============ ========= =========
   beam data out     128  ``beam0_i[4]``    core_clk  clock to output    rise       5.243        5.228     +0.014
   beam ready in     16   ``beam0_ready``   core_clk  hold               rise       1.770        1.767     +0.002
   beam valid out    8    ``beam0_valid``   core_clk  clock to output    rise       3.553        3.539     +0.014
   epoch in          4    ``epoch``         core_clk  hold               fall       1.751        1.751     +0.000
   lane data in      128  ``lane_data1[2]`` lane_clk1 hold, falling edge rise       -0.448       -0.441    -0.007
   register port in  184  ``reg_addr[10]``  reg_clk   hold               rise       0.203        0.196     +0.007
   register port out 66   ``reg_rdata[18]`` reg_clk   clock to output    rise       1.807        1.780     +0.027
   resets            11   ``core_rst_n``    lane_clk3 setup              rise       0.860        0.859     +0.001
   scan in           32   ``scan_in[2]``    core_clk  setup              rise       -0.546       -1.276    +0.730
   scan out          16   ``scan_out[3]``   core_clk  clock to output    rise       6.452        4.987     +1.466
   ================= ==== ================= ========= ================== ========== ============ ========= =========

At the slow corner of run MS7, 14 of the 593 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]``,
``scan_in[1]``, ``scan_in[2]`` and ``scan_out[3]``.

The worst difference of each port group at the typ corner of run MS7 is listed
below (Liberty less flat).

.. table:: Liberty against flat timing, typ corner, run MS7

   ================= ==== ================= ========= ================== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ========== ============ ========= =========
   beam data out     128  ``beam0_i[4]``    core_clk  clock to output    rise       3.277        3.268     +0.009
   beam ready in     16   ``beam0_ready``   core_clk  hold               rise       1.172        1.170     +0.002
   beam valid out    8    ``beam0_valid``   core_clk  clock to output    rise       2.287        2.277     +0.009
   epoch in          4    ``epoch``         core_clk  hold               fall       1.158        1.158     +0.000
   lane data in      128  ``lane_data1[2]`` lane_clk1 hold, falling edge rise       -0.257       -0.253    -0.004
   register port in  184  ``reg_addr[0]``   reg_clk   hold               fall       0.132        0.130     +0.002
   register port out 66   ``reg_rdata[18]`` reg_clk   clock to output    rise       1.108        1.094     +0.015
   resets            11   ``core_rst_n``    lane_clk3 setup              rise       0.511        0.510     +0.001
   scan in           32   ``scan_in[2]``    core_clk  hold               rise       0.415        1.008     -0.593
   scan out          16   ``scan_out[3]``   core_clk  clock to output    rise       4.158        3.015     +1.143
   ================= ==== ================= ========= ================== ========== ============ ========= =========

At the typ corner of run MS7, 14 of the 593 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]``,
``scan_in[1]``, ``scan_in[2]`` and ``scan_out[3]``.

The worst difference of each port group at the fast corner of run MS7 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, fast corner, run MS7

   ================= ==== ================= ========= =============== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc             Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= =============== ========== ============ ========= =========
   beam data out     128  ``beam0_i[4]``    core_clk  clock to output rise       2.187        2.180     +0.006
   beam ready in     16   ``beam0_ready``   core_clk  hold            rise       0.845        0.844     +0.001
   beam valid out    8    ``beam0_valid``   core_clk  clock to output rise       1.587        1.581     +0.006
   epoch in          4    ``epoch``         core_clk  hold            fall       0.846        0.846     +0.000
   lane data in      128  ``lane_data1[2]`` lane_clk1 hold            rise       -0.195       -0.193    -0.002
   register port in  184  ``reg_addr[0]``   reg_clk   hold            fall       0.105        0.104     +0.001
   register port out 66   ``reg_rdata[18]`` reg_clk   clock to output rise       0.719        0.709     +0.009
   resets            11   ``core_rst_n``    lane_clk3 setup           rise       0.316        0.315     +0.001
   scan in           32   ``scan_in[2]``    core_clk  hold            rise       0.311        0.790     -0.479
   scan out          16   ``scan_out[3]``   core_clk  clock to output rise       2.858        1.945     +0.913
   ================= ==== ================= ========= =============== ========== ============ ========= =========

At the fast corner of run MS7, 10 of the 593 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]``,
``scan_in[2]`` and ``scan_out[3]``.

.. end liberty
