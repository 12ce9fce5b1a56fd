.. ===========================================================================
.. integration_tables.rst -- generated tables of the integration notes
.. ===========================================================================
..
.. Written by scripts/integration_tables.py from run MS9. Do not edit
.. by hand; run make integration-tables instead.

.. begin outline

The abstract ``mspa_top.lef`` of run MS9 describes the macro as listed below.

.. table:: Macro abstract, run MS9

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

The 195 signal pins of run MS9 are counted by edge and layer below.

.. table:: Signal pins by edge and layer, run MS9

   ===== ====== ====
   Edge  Layer  Pins
   ===== ====== ====
   west  Metal3 22
   east  Metal3 72
   south Metal2 101
   ===== ====== ====

The north edge has no signal pin in run MS9.

The ports of run MS9 are grouped as below, with the span of the pin centers
along their edge in µm.

.. table:: Port groups and their edge, run MS9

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

The clock arrival that the block presents in run MS9 is listed below. The tree
arcs are the lowest and highest clock tree path of the pin in the Liberty view
of its mode. The mean arrival and the skew are those of sign-off's ``clocks``
check over the port registers of the clock's domain, as that check counts
them.

.. table:: Clock arrival presented, run MS9

   ============= =============== ====== ============== ================= ============== ============== ========== =======
   Clock         Level           Corner Tree arcs (ns) Mean arrival (ns) Port registers Port skew (ns) Limit (ns) Verdict
   ============= =============== ====== ============== ================= ============== ============== ========== =======
   ``core_clk``  mspa_top        slow   1.076 to 3.547 3.217             573            0.195          0.5        PASS
   ``core_clk``  mspa_top        typ    0.726 to 2.388 2.089             573            0.138          0.5        PASS
   ``core_clk``  mspa_top        fast   0.529 to 1.690 1.463             573            0.119          0.5        PASS
   ``lane_clk0`` mspa_top        slow   0.685 to 1.654 1.498             8              0.286          0.6        PASS
   ``lane_clk0`` mspa_top        typ    0.426 to 1.043 0.931             8              0.183          0.6        PASS
   ``lane_clk0`` mspa_top        fast   0.278 to 0.690 0.615             8              0.124          0.6        PASS
   ``lane_clk1`` mspa_top        slow   0.794 to 1.770 1.707             8              0.342          0.6        PASS
   ``lane_clk1`` mspa_top        typ    0.490 to 1.112 1.048             8              0.216          0.6        PASS
   ``lane_clk1`` mspa_top        fast   0.316 to 0.733 0.676             8              0.139          0.6        PASS
   ``lane_clk2`` mspa_top        slow   0.781 to 1.585 1.487             8              0.268          0.6        PASS
   ``lane_clk2`` mspa_top        typ    0.481 to 0.989 0.917             8              0.164          0.6        PASS
   ``lane_clk2`` mspa_top        fast   0.310 to 0.646 0.593             8              0.099          0.6        PASS
   ``lane_clk3`` mspa_top        slow   0.723 to 1.724 1.577             8              0.328          0.6        PASS
   ``lane_clk3`` mspa_top        typ    0.447 to 1.083 0.977             8              0.209          0.6        PASS
   ``lane_clk3`` mspa_top        fast   0.290 to 0.714 0.641             8              0.139          0.6        PASS
   ``reg_clk``   mspa_top        slow   0.688 to 0.783 0.835             79             0.014          1.2        PASS
   ``reg_clk``   mspa_top        typ    0.444 to 0.511 0.527             79             0.008          1.2        PASS
   ``reg_clk``   mspa_top        fast   0.308 to 0.349 0.352             79             0.005          1.2        PASS
   ``core_clk``  mspa_top, shift slow   2.758 to 4.120 3.265             684            0.415          1.2        PASS
   ``core_clk``  mspa_top, shift typ    1.773 to 2.706 2.117             684            0.305          1.2        PASS
   ``core_clk``  mspa_top, shift fast   1.232 to 1.867 1.480             684            0.192          1.2        PASS
   ``core_clk``  mspa_engine     slow   not handed off 2.162             441            0.075          0.5        PASS
   ``core_clk``  mspa_engine     typ    not handed off 1.380             441            0.050          0.5        PASS
   ``core_clk``  mspa_engine     fast   not handed off 0.946             441            0.034          0.5        PASS
   ============= =============== ====== ============== ================= ============== ============== ========== =======

The ``core_clk`` insertion from the pin to every register and SRAM of both
levels was measured in run MS9 by the ``flat_timing`` check on both final
netlists with their parasitics, with each sink taken midway between its early
and late arrival.

.. table:: core_clk insertion presented at the pin, run MS9

   ====== ============= =========== ========= ============== ============== ==================== =======
   Corner Earliest (ns) Latest (ns) Skew (ns) Top (ns)       Engines (ns)   Top and engine sinks Verdict
   ====== ============= =========== ========= ============== ============== ==================== =======
   slow   2.952         3.568       0.616     3.022 to 3.568 2.952 to 3.272 3,233 and 26,868     PASS
   fast   1.333         1.685       0.352     1.333 to 1.685 1.370 to 1.511 3,233 and 26,868     PASS
   ====== ============= =========== ========= ============== ============== ==================== =======

.. end clocks

.. begin supplies

The supply pins of run MS9 are listed below. A strap spans the full width of
the macro, and it is placed by the lower edge of its shape. An edge shape is a
shorter pin shape at the end of a strap.

.. table:: Supply pins, run MS9

   === ====== ========= ====== ========== ========== ============= ============ ===========
   Net Use    Layer     Straps Width (µm) Pitch (µm) First (y, µm) Last (y, µm) Edge shapes
   === ====== ========= ====== ========== ========== ============= ============ ===========
   VDD power  TopMetal2 74     4          60         49.34         4429.34      148
   VSS ground TopMetal2 75     4          60         19.34         4459.34      150
   === ====== ========= ====== ========== ========== ============= ============ ===========

The supply pins of run MS9 also hold 3 shapes that reach neither edge: VDD on
TopMetal2 at x = 1118.78 to 2859.78 µm, y = 3368 to 3372 µm; VDD on TopMetal2
at x = 1118.78 to 2859.78 µm, y = 2252 to 2256 µm; VSS on TopMetal2 at x =
1156.58 to 2894.88 µm, y = 1116 to 1120 µm.

.. end supplies

.. begin drop

The static drop of each rail inside the block, with ideal supplies at its own
pins, was measured by sign-off's ``ir`` check of run MS9 as below.

.. table:: Static drop inside the block, run MS9

   =============== === ======== ========= ========= ================================================== =======
   Level           Net Drop (%) Drop (mV) Limit (%) Worst at (x, y µm)                                 Verdict
   =============== === ======== ========= ========= ================================================== =======
   ``mspa_top``    VDD 0.138    1.66      1.5       clock_tap_engine2 (1178.64, 1685.37)               PASS
   ``mspa_top``    VSS 0.115    1.38      1.5       clkbuf_3_6_0_clock_tap_beam3_net (2888.88, 895.47) PASS
   ``mspa_engine`` VDD 0.071    0.856     1.5       hold12139 (11.236, 680.084)                        PASS
   ``mspa_engine`` VSS 0.051    0.614     1.5       fanout10388 (1031.01, 925.887)                     PASS
   =============== === ======== ========= ========= ================================================== =======

.. end drop

.. begin scan

The scan chains of run MS9 were traced in the final netlists ``mspa_top.v``
and ``mspa_engine.v``, from each ``scan_out`` bit back through buffers,
inverters, lockup latches and the ``SCD`` pin of each scan flop, and through
the engine's own chains, to a ``scan_in`` bit. They are listed below.

.. table:: Scan chains, run MS9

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

In run MS9 the chains hold 3,679 of the 3,679 scan flops of the top and 6,716
of the 6,716 of the engine netlist, and every engine copy is on two top
chains. The longest chain holds 3,818 flops, so a pattern needs 3,818 shift
cycles, 152.7 µs at the shift period of 40 ns in ``mspa_top.shift.sdc``.

.. end scan

.. begin signoff

The sign-off reports read for run MS9 are listed below with every check that
did not pass.

.. table:: Sign-off reports, run MS9

   =============== ======= ======= ====== ==========
   Level           Run     Verdict Passed Not passed
   =============== ======= ======= ====== ==========
   ``mspa_top``    release PASS    30     none
   ``mspa_engine`` regular PASS    28     none
   =============== ======= ======= ====== ==========

.. end signoff

.. begin views

``make handoff-check`` read the views of run MS9 as listed below.

.. table:: Views of run MS9 as read

   ============ ======== ======================================================== ================
   View         Tool     Read                                                     Verdict
   ============ ======== ======================================================== ================
   LEF          OpenROAD ``mspa_top``, ``BLOCK``, 2904.96 x 4498.20 µm, origin    PASS
                         0.0 0.0, site none, symmetry none, 197 pins (195 signal,
                         2 supply), obstructions on 7 layers
   Liberty slow OpenSTA  593 port arcs against flat timing at 0.001 pF, flat      FAIL, 8 problems
                         parasitics with 1,643 unannotated and 0 partially
                         unannotated drivers
   Liberty typ  OpenSTA  593 port arcs against flat timing at 0.001 pF, flat      FAIL, 4 problems
                         parasitics with 1,643 unannotated and 0 partially
                         unannotated drivers
   Liberty fast OpenSTA  593 port arcs against flat timing at 0.001 pF, flat      FAIL, 4 problems
                         parasitics with 1,643 unannotated and 0 partially
                         unannotated drivers
   GDS          KLayout  top cell ``mspa_top``, 276 cells,                        PASS
                         ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (1 placed),
                         ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (8 placed),
                         ``mspa_engine`` (4 placed), 38 layers, 2904.96 x 4498.20
                         µm
   ============ ======== ======================================================== ================

``make handoff-check`` does not open ``mspa_top.shift.sdc``,
``mspa_top_fast_shift.lib``, ``mspa_top_slow_shift.lib`` and
``mspa_top_typ_shift.lib``. These notes read the shift Liberty views only for
their clock tree arcs, and the shift SDC only for its ``core_clk`` period.

.. end views

.. begin liberty

The worst difference of each port group at the slow corner of run MS9 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, slow corner, run MS9

   ================= ==== ================= ========= ================== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ========== ============ ========= =========
   beam data out     128  ``beam1_q[1]``    core_clk  clock to output    rise       5.679        5.668     +0.012
   beam ready in     16   ``beam0_ready``   core_clk  setup              fall       -1.129       -1.129    +0.000
   beam valid out    8    ``beam0_valid``   core_clk  clock to output    rise       4.104        4.093     +0.011
   epoch in          4    ``epoch``         core_clk  hold               fall       1.849        1.849     +0.000
   lane data in      128  ``lane_data0[0]`` lane_clk0 hold, falling edge fall       -0.454       -0.454    +0.000
   register port in  184  ``reg_addr[0]``   reg_clk   hold               fall       0.198        0.198     -0.000
   register port out 66   ``reg_rdata[4]``  reg_clk   clock to output    rise       2.111        2.100     +0.011
   resets            11   ``core_rst_n``    lane_clk0 setup              rise       1.134        1.133     +0.001
   scan in           32   ``scan_in[0]``    core_clk  hold               fall       0.456        -0.106    +0.563
   scan out          16   ``scan_out[6]``   core_clk  clock to output    rise       4.778        4.765     +0.013
   ================= ==== ================= ========= ================== ========== ============ ========= =========

At the slow corner of run MS9, 8 of the 593 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]`` and
``scan_in[1]``.

The worst difference of each port group at the typ corner of run MS9 is listed
below (Liberty less flat).

.. table:: Liberty against flat timing, typ corner, run MS9

   ================= ==== ================= ========= ================== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ========== ============ ========= =========
   beam data out     128  ``beam1_q[1]``    core_clk  clock to output    rise       3.532        3.524     +0.008
   beam ready in     16   ``beam1_ready``   core_clk  setup              rise       -0.651       -0.651    +0.000
   beam valid out    8    ``beam0_valid``   core_clk  clock to output    rise       2.640        2.633     +0.007
   epoch in          4    ``epoch``         core_clk  hold               fall       1.242        1.242     +0.000
   lane data in      128  ``lane_data0[0]`` lane_clk0 hold, falling edge fall       -0.288       -0.288    +0.000
   register port in  184  ``reg_wdata[3]``  reg_clk   hold               rise       0.144        0.144     -0.000
   register port out 66   ``reg_rdata[4]``  reg_clk   clock to output    rise       1.286        1.279     +0.007
   resets            11   ``lane_rst_n``    lane_clk0 setup              rise       0.581        0.580     +0.001
   scan in           32   ``scan_in[0]``    core_clk  hold               fall       0.199        -0.211    +0.410
   scan out          16   ``scan_out[6]``   core_clk  clock to output    rise       2.995        2.987     +0.008
   ================= ==== ================= ========= ================== ========== ============ ========= =========

At the typ corner of run MS9, 4 of the 593 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]``.

The worst difference of each port group at the fast corner of run MS9 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, fast corner, run MS9

   ================= ==== ================= ========= ================== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ========== ============ ========= =========
   beam data out     128  ``beam1_q[1]``    core_clk  clock to output    rise       2.339        2.334     +0.005
   beam ready in     16   ``beam0_ready``   core_clk  hold               fall       1.106        1.106     +0.000
   beam valid out    8    ``beam0_valid``   core_clk  clock to output    rise       1.826        1.821     +0.005
   epoch in          4    ``epoch``         core_clk  hold               fall       0.916        0.916     +0.000
   lane data in      128  ``lane_data0[0]`` lane_clk0 hold, falling edge fall       -0.189       -0.189    +0.000
   register port in  184  ``reg_wdata[10]`` reg_clk   hold               fall       0.085        0.085     +0.000
   register port out 66   ``reg_rdata[4]``  reg_clk   clock to output    rise       0.827        0.822     +0.005
   resets            11   ``core_rst_n``    lane_clk0 setup              rise       0.478        0.478     +0.001
   scan in           32   ``scan_in[0]``    core_clk  hold               fall       0.077        -0.203    +0.280
   scan out          16   ``scan_out[3]``   core_clk  clock to output    rise       2.345        2.339     +0.006
   ================= ==== ================= ========= ================== ========== ============ ========= =========

At the fast corner of run MS9, 4 of the 593 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]``.

.. end liberty
