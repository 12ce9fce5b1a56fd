.. ===========================================================================
.. integration_tables.rst -- generated tables of the integration notes
.. ===========================================================================
..
.. Written by scripts/integration_tables.py from run MS18. Do not edit
.. by hand; run make integration-tables instead.

.. begin outline

The abstract ``mspa_top.lef`` of run MS18 describes the macro as listed below.

.. table:: Macro abstract, run MS18

   =========== ===================================================
   Item        Value
   =========== ===================================================
   class       BLOCK
   size        2904.96 x 4498.20 µm
   origin      not given, so (0, 0)
   site        none
   symmetry    none
   obstruction Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1,
               TopMetal2, x = 0 to 2904.96 µm, y = 0 to 4487.49 µm
   =========== ===================================================

.. end outline

.. begin pins

The 195 signal pins of run MS18 are counted by edge and layer below.

.. table:: Signal pins by edge and layer, run MS18

   ===== ====== ====
   Edge  Layer  Pins
   ===== ====== ====
   west  Metal3 22
   east  Metal3 72
   south Metal2 101
   ===== ====== ====

The north edge has no signal pin in run MS18.

The ports of run MS18 are grouped as below, with the span of the pin centers
along their edge in µm.

.. table:: Port groups and their edge, run MS18

   ==================================================================== ==== ===== ======================
   Ports                                                                Pins Edge  Position (µm)
   ==================================================================== ==== ===== ======================
   ``lane_clk0``, ``lane_data0[3:0]``                                   5    west  y = 3687.60 to 3882.48
   ``lane_clk1``, ``lane_data1[3:0]``                                   5    west  y = 2947.56 to 2976.96
   ``lane_clk2``, ``lane_data2[3:0]``                                   5    west  y = 1532.16 to 1669.92
   ``lane_clk3``, ``lane_data3[3:0]``                                   5    west  y = 569.52 to 635.88
   ``core_clk``                                                         1    west  y = 2250.36
   ``lane_rst_n``                                                       1    west  y = 1968.96
   ``beam0_i[7:0]``, ``beam0_q[7:0]``, ``beam0_ready``, ``beam0_valid`` 18   east  y = 3779.16 to 4285.68
   ``beam1_i[7:0]``, ``beam1_q[7:0]``, ``beam1_ready``, ``beam1_valid`` 18   east  y = 2726.64 to 3244.08
   ``beam2_i[7:0]``, ``beam2_q[7:0]``, ``beam2_ready``, ``beam2_valid`` 18   east  y = 1627.08 to 2161.32
   ``beam3_i[7:0]``, ``beam3_q[7:0]``, ``beam3_ready``, ``beam3_valid`` 18   east  y = 522.48 to 1023.96
   ``reg_ack``, ``reg_clk``, ``reg_req``, ``reg_we``                    4    south x = 1002.24 to 1025.28
   ``reg_addr[11:0]``                                                   12   south x = 1005.12 to 1167.36
   ``reg_rdata[31:0]``, ``reg_wdata[31:0]``                             64   south x = 1001.28 to 1165.44
   ``core_rst_n``, ``epoch``, ``reg_rst_n``                             3    south x = 969.60 to 999.36
   ``scan_in[7:0]``, ``scan_out[7:0]``                                  16   south x = 1179.84 to 1194.24
   ``scan_en``, ``test_mode``                                           2    south x = 1016.64 to 1178.88
   ==================================================================== ==== ===== ======================

.. end pins

.. begin clocks

The clock arrival that the block presents in run MS18 is listed below. The
tree arcs are the lowest and highest clock tree path of the pin in the Liberty
view of its mode. The mean arrival and the skew are those of sign-off's
``clocks`` check over the port registers of the clock's domain, as that check
counts them.

.. table:: Clock arrival presented, run MS18

   ============= =============== ====== ============== ================= ============== ============== ========== =======
   Clock         Level           Corner Tree arcs (ns) Mean arrival (ns) Port registers Port skew (ns) Limit (ns) Verdict
   ============= =============== ====== ============== ================= ============== ============== ========== =======
   ``core_clk``  mspa_top        slow   3.023 to 3.681 3.311             573            0.196          0.5        PASS
   ``core_clk``  mspa_top        typ    1.941 to 2.485 2.134             573            0.135          0.5        PASS
   ``core_clk``  mspa_top        fast   1.327 to 1.770 1.483             573            0.096          0.5        PASS
   ``lane_clk0`` mspa_top        slow   0.709 to 1.702 1.546             8              0.321          0.6        PASS
   ``lane_clk0`` mspa_top        typ    0.440 to 1.072 0.961             8              0.206          0.6        PASS
   ``lane_clk0`` mspa_top        fast   0.286 to 0.709 0.633             8              0.139          0.6        PASS
   ``lane_clk1`` mspa_top        slow   0.740 to 1.863 1.611             8              0.377          0.6        PASS
   ``lane_clk1`` mspa_top        typ    0.460 to 1.208 1.014             8              0.252          0.6        PASS
   ``lane_clk1`` mspa_top        fast   0.298 to 0.825 0.677             8              0.178          0.6        PASS
   ``lane_clk2`` mspa_top        slow   0.815 to 1.714 1.614             8              0.371          0.6        PASS
   ``lane_clk2`` mspa_top        typ    0.501 to 1.081 1.006             8              0.241          0.6        PASS
   ``lane_clk2`` mspa_top        fast   0.322 to 0.717 0.659             8              0.159          0.6        PASS
   ``lane_clk3`` mspa_top        slow   0.765 to 1.760 1.635             8              0.364          0.6        PASS
   ``lane_clk3`` mspa_top        typ    0.472 to 1.106 1.011             8              0.230          0.6        PASS
   ``lane_clk3`` mspa_top        fast   0.304 to 0.727 0.660             8              0.151          0.6        PASS
   ``reg_clk``   mspa_top        slow   0.767 to 0.883 0.881             79             0.021          1.2        PASS
   ``reg_clk``   mspa_top        typ    0.492 to 0.576 0.557             79             0.014          1.2        PASS
   ``reg_clk``   mspa_top        fast   0.341 to 0.393 0.378             79             0.010          1.2        PASS
   ``core_clk``  mspa_top, shift slow   2.804 to 4.104 3.363             684            0.310          1.2        PASS
   ``core_clk``  mspa_top, shift typ    1.777 to 2.715 2.165             684            0.228          1.2        PASS
   ``core_clk``  mspa_top, shift fast   1.214 to 1.887 1.503             684            0.136          1.2        PASS
   ``core_clk``  mspa_engine     slow   not handed off 2.323             441            0.155          0.5        PASS
   ``core_clk``  mspa_engine     typ    not handed off 1.462             441            0.107          0.5        PASS
   ``core_clk``  mspa_engine     fast   not handed off 0.984             441            0.075          0.5        PASS
   ============= =============== ====== ============== ================= ============== ============== ========== =======

The ``core_clk`` insertion from the pin to every register and SRAM of both
levels was measured in run MS18 by the ``flat_timing`` check on both final
netlists with their parasitics, with each sink taken midway between its early
and late arrival.

.. table:: core_clk insertion presented at the pin, run MS18

   ====== ============= =========== ========= ============== ============== ==================== =======
   Corner Earliest (ns) Latest (ns) Skew (ns) Top (ns)       Engines (ns)   Top and engine sinks Verdict
   ====== ============= =========== ========= ============== ============== ==================== =======
   slow   3.075         3.730       0.655     3.075 to 3.730 3.169 to 3.547 3,234 and 26,896     PASS
   fast   1.345         1.779       0.434     1.345 to 1.779 1.415 to 1.593 3,234 and 26,896     PASS
   ====== ============= =========== ========= ============== ============== ==================== =======

.. end clocks

.. begin supplies

The supply pins of run MS18 are listed below. A strap spans the full width of
the macro, and it is placed by the lower edge of its shape. An edge shape is a
shorter pin shape at the end of a strap.

.. table:: Supply pins, run MS18

   === ====== ========= ====== ========== ========== ============= ============ ===========
   Net Use    Layer     Straps Width (µm) Pitch (µm) First (y, µm) Last (y, µm) Edge shapes
   === ====== ========= ====== ========== ========== ============= ============ ===========
   VDD power  TopMetal2 74     4          60         49.34         4429.34      148
   VSS ground TopMetal2 75     4          60         19.34         4459.34      150
   === ====== ========= ====== ========== ========== ============= ============ ===========

The supply pins of run MS18 also hold 3 shapes that reach neither edge: VDD on
TopMetal2 at x = 1118.78 to 2859.78 µm, y = 3368 to 3372 µm; VDD on TopMetal2
at x = 1118.78 to 2859.78 µm, y = 2252 to 2256 µm; VSS on TopMetal2 at x =
1156.58 to 2894.88 µm, y = 1116 to 1120 µm.

.. end supplies

.. begin drop

The static drop of each rail inside the block, with ideal supplies at its own
pins, was measured by sign-off's ``ir`` check of run MS18 as below.

.. table:: Static drop inside the block, run MS18

   =============== === ======== ========= ========= ==================================================== =======
   Level           Net Drop (%) Drop (mV) Limit (%) Worst at (x, y µm)                                   Verdict
   =============== === ======== ========= ========= ==================================================== =======
   ``mspa_top``    VDD 0.166    1.99      1.5       clkbuf_3_4_0_clock_tap_beam1_net (2888.88, 3227.61)  PASS
   ``mspa_top``    VSS 0.131    1.58      1.5       clkbuf_5_18_0_clock_tap_beam0_net (2888.88, 4184.07) PASS
   ``mspa_engine`` VDD 0.073    0.882     1.5       block_diode_25 (19.92, 733.32)                       PASS
   ``mspa_engine`` VSS 0.055    0.658     1.5       clkbuf_leaf_63_core_clk_regs (447.317, 736.797)      PASS
   =============== === ======== ========= ========= ==================================================== =======

.. end drop

.. begin scan

The scan chains of run MS18 were traced in the final netlists ``mspa_top.v``
and ``mspa_engine.v``, from each ``scan_out`` bit back through buffers,
inverters, lockup latches and the ``SCD`` pin of each scan flop, and through
the engine's own chains, to a ``scan_in`` bit. They are listed below.

.. table:: Scan chains, run MS18

   ===== =============================== ===================================== ============ ========= ============== ========= =====
   Chain Ports                           Path from scan_in                     Engine flops Top flops Lockup latches Inverters Flops
   ===== =============================== ===================================== ============ ========= ============== ========= =====
   0     ``scan_in[0]``, ``scan_out[0]`` u_engine0 (``scan_in[0]``), top flops 3,362        461       2              0         3,823
   1     ``scan_in[1]``, ``scan_out[1]`` u_engine0 (``scan_in[1]``), top flops 3,361        461       0              0         3,822
   2     ``scan_in[2]``, ``scan_out[2]`` u_engine1 (``scan_in[0]``), top flops 3,362        462       2              0         3,824
   3     ``scan_in[3]``, ``scan_out[3]`` u_engine1 (``scan_in[1]``), top flops 3,361        461       0              0         3,822
   4     ``scan_in[4]``, ``scan_out[4]`` u_engine2 (``scan_in[0]``), top flops 3,362        461       2              0         3,823
   5     ``scan_in[5]``, ``scan_out[5]`` u_engine2 (``scan_in[1]``), top flops 3,361        461       0              0         3,822
   6     ``scan_in[6]``, ``scan_out[6]`` u_engine3 (``scan_in[0]``), top flops 3,362        461       2              0         3,823
   7     ``scan_in[7]``, ``scan_out[7]`` u_engine3 (``scan_in[1]``), top flops 3,361        454       2              0         3,815
   ===== =============================== ===================================== ============ ========= ============== ========= =====

In run MS18 the chains hold 3,682 of the 3,682 scan flops of the top and 6,723
of the 6,723 of the engine netlist, and every engine copy is on two top
chains. The longest chain holds 3,824 flops, so a pattern needs 3,824 shift
cycles, 153.0 µs at the shift period of 40 ns, which
``mspa_top_<corner>.shift.sdc`` gives at every corner.

.. end scan

.. begin signoff

The sign-off reports read for run MS18 are listed below with every check that
did not pass.

.. table:: Sign-off reports, run MS18

   =============== ======= ======= ====== =============
   Level           Run     Verdict Passed Not passed
   =============== ======= ======= ====== =============
   ``mspa_top``    release FAIL    29     levels (fail)
   ``mspa_engine`` regular OPEN    27     rtl (open)
   =============== ======= ======= ====== =============

.. end signoff

.. begin views

``make handoff-check`` read the views of run MS18 as listed below. Each SDC
file was read alone on the top's netlist and SPEF and compared with the
session that wrote it.

.. table:: Views of run MS18 as read

   ============== ======== ======================================================== ================
   View           Tool     Read                                                     Verdict
   ============== ======== ======================================================== ================
   LEF            OpenROAD ``mspa_top``, ``BLOCK``, 2904.96 x 4498.20 µm, origin    PASS
                           0.0 0.0, site none, symmetry none, 197 pins (195 signal,
                           2 supply), obstructions on 7 layers
   Liberty slow   OpenSTA  594 port arcs against flat timing at 0.001 pF, flat      FAIL, 8 problems
                           parasitics with 1,616 unannotated and 0 partially
                           unannotated drivers
   Liberty typ    OpenSTA  594 port arcs against flat timing at 0.001 pF, flat      FAIL, 8 problems
                           parasitics with 1,616 unannotated and 0 partially
                           unannotated drivers
   Liberty fast   OpenSTA  594 port arcs against flat timing at 0.001 pF, flat      FAIL, 8 problems
                           parasitics with 1,616 unannotated and 0 partially
                           unannotated drivers
   SDC func slow  OpenSTA  from ``constraints/mspa_top.func.sdc``, 6 clocks,        PASS
                           ``test_mode`` 0, ``scan_en`` 0, 2 reference pins, 12,656
                           endpoints with worst setup 0.099 and hold 0.158 ns read
                           alone, 0.099 and 0.158 ns written
   SDC func typ   OpenSTA  from ``constraints/mspa_top.func.sdc``, 6 clocks,        PASS
                           ``test_mode`` 0, ``scan_en`` 0, 2 reference pins, 12,656
                           endpoints with worst setup 1.492 and hold 0.094 ns read
                           alone, 1.492 and 0.094 ns written
   SDC func fast  OpenSTA  from ``constraints/mspa_top.func.sdc``, 6 clocks,        PASS
                           ``test_mode`` 0, ``scan_en`` 0, 2 reference pins, 12,656
                           endpoints with worst setup 1.677 and hold 0.014 ns read
                           alone, 1.677 and 0.014 ns written
   SDC shift slow OpenSTA  from ``constraints/mspa_top.shift.sdc``, 1 clock,        PASS
                           ``test_mode`` 1, ``scan_en`` 1, 1 reference pin, 12,656
                           endpoints with worst setup 1.386 and hold 0.159 ns read
                           alone, 1.386 and 0.159 ns written
   SDC shift typ  OpenSTA  from ``constraints/mspa_top.shift.sdc``, 1 clock,        PASS
                           ``test_mode`` 1, ``scan_en`` 1, 1 reference pin, 12,656
                           endpoints with worst setup 2.259 and hold 0.093 ns read
                           alone, 2.259 and 0.093 ns written
   SDC shift fast OpenSTA  from ``constraints/mspa_top.shift.sdc``, 1 clock,        PASS
                           ``test_mode`` 1, ``scan_en`` 1, 1 reference pin, 12,656
                           endpoints with worst setup 2.736 and hold 0.014 ns read
                           alone, 2.736 and 0.014 ns written
   GDS            KLayout  top cell ``mspa_top``, 276 cells,                        PASS
                           ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (1 placed),
                           ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (8 placed),
                           ``mspa_engine`` (4 placed), 38 layers, 2904.96 x 4498.20
                           µm
   ============== ======== ======================================================== ================

``make handoff-check`` does not open ``mspa_top_fast_shift.lib``,
``mspa_top_slow_shift.lib`` and ``mspa_top_typ_shift.lib``. These notes read
the shift Liberty views only for their clock tree arcs.

.. end views

.. begin liberty

The worst difference of each port group at the slow corner of run MS18 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, slow corner, run MS18

   ================= ==== ================= ========= ================== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ========== ============ ========= =========
   beam data out     128  ``beam0_i[3]``    core_clk  clock to output    rise       6.258        6.246     +0.012
   beam ready in     16   ``beam0_ready``   core_clk  setup              rise       -1.339       -1.339    +0.000
   beam valid out    8    ``beam2_valid``   core_clk  clock to output    rise       4.297        4.285     +0.012
   epoch in          4    ``epoch``         core_clk  hold               fall       2.694        2.694     +0.000
   lane data in      128  ``lane_data0[0]`` lane_clk0 hold, falling edge fall       -0.432       -0.432    +0.000
   register port in  184  ``reg_wdata[22]`` reg_clk   hold               rise       0.285        0.285     -0.000
   register port out 66   ``reg_rdata[7]``  reg_clk   clock to output    rise       2.020        2.009     +0.011
   resets            12   ``core_rst_n``    reg_clk   setup              rise       1.092        1.091     +0.001
   scan in           32   ``scan_in[0]``    core_clk  setup              fall       -0.747       -0.228    -0.518
   scan out          16   ``scan_out[5]``   core_clk  clock to output    rise       5.246        5.233     +0.013
   ================= ==== ================= ========= ================== ========== ============ ========= =========

At the slow corner of run MS18, 8 of the 594 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]`` and
``scan_in[1]``.

The worst difference of each port group at the typ corner of run MS18 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, typ corner, run MS18

   ================= ==== ================= ========= =============== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc             Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= =============== ========== ============ ========= =========
   beam data out     128  ``beam0_i[3]``    core_clk  clock to output rise       3.854        3.846     +0.008
   beam ready in     16   ``beam3_ready``   core_clk  setup           rise       -0.465       -0.465    +0.000
   beam valid out    8    ``beam2_valid``   core_clk  clock to output rise       2.739        2.731     +0.008
   epoch in          4    ``epoch``         core_clk  hold            fall       1.744        1.744     +0.000
   lane data in      128  ``lane_data3[0]`` lane_clk3 hold            rise       -0.283       -0.283    -0.000
   register port in  184  ``reg_addr[2]``   reg_clk   hold            fall       0.174        0.174     +0.000
   register port out 66   ``reg_rdata[7]``  reg_clk   clock to output rise       1.239        1.231     +0.007
   resets            12   ``core_rst_n``    reg_clk   setup           rise       0.568        0.568     +0.001
   scan in           32   ``scan_in[0]``    core_clk  hold            fall       0.469        0.089     +0.381
   scan out          16   ``scan_out[5]``   core_clk  clock to output rise       3.239        3.231     +0.009
   ================= ==== ================= ========= =============== ========== ============ ========= =========

At the typ corner of run MS18, 8 of the 594 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]`` and
``scan_in[1]``.

The worst difference of each port group at the fast corner of run MS18 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, fast corner, run MS18

   ================= ==== ================= ========= ================== ========== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Transition Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ========== ============ ========= =========
   beam data out     128  ``beam0_i[3]``    core_clk  clock to output    rise       2.524        2.518     +0.005
   beam ready in     16   ``beam2_ready``   core_clk  setup              rise       -0.576       -0.576    +0.000
   beam valid out    8    ``beam2_valid``   core_clk  clock to output    rise       1.884        1.878     +0.005
   epoch in          4    ``epoch``         core_clk  hold               fall       1.232        1.232     +0.000
   lane data in      128  ``lane_data0[0]`` lane_clk0 hold, falling edge fall       -0.183       -0.183    +0.000
   register port in  184  ``reg_wdata[15]`` reg_clk   hold               fall       0.136        0.136     +0.000
   register port out 66   ``reg_rdata[7]``  reg_clk   clock to output    rise       0.808        0.803     +0.005
   resets            12   ``core_rst_n``    reg_clk   setup              rise       0.244        0.243     +0.001
   scan in           32   ``scan_in[0]``    core_clk  hold               fall       0.262        0.003     +0.259
   scan out          16   ``scan_out[5]``   core_clk  clock to output    rise       2.118        2.112     +0.006
   ================= ==== ================= ========= ================== ========== ============ ========= =========

At the fast corner of run MS18, 8 of the 594 arcs differ from flat timing by
more than the tolerance of 0.05 ns. They are arcs of ``scan_in[0]`` and
``scan_in[1]``.

.. end liberty
