.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

==========================================
Cavansite-MSPA integration notes
==========================================

1 Hand-off views
================

The block is delivered as one hardened macro, ``mspa_top``, with the views
below. ``make handoff`` builds them from a clean checkout into
``build/handoff``, and ``make handoff-check`` opens each of them in the tool
that reads it (section 7). Every figure in these notes names the run that
made it.

.. table:: Hand-off views

   ================================= ==================================================
   View                              Contents
   ================================= ==================================================
   ``mspa_top.gds``                  layout, engines and SRAMs merged
   ``mspa_top.lef``                  abstract with pins and obstructions
   ``mspa_top_<corner>.lib``         timing views of the functional mode at the slow,
                                     typical and fast corners
   ``mspa_top_<corner>_shift.lib``   timing views of the scan shift mode
   ``mspa_top.v``                    final netlist of the top, engines as instances
   ``mspa_engine.v``                 final netlist of the engine
   ``mspa_top_<corner>.spef``        extracted parasitics of the top
   ``mspa_engine_<corner>.spef``     extracted parasitics of one engine, for each copy
   ``mspa_top.func.sdc``             constraints of the functional mode
   ``mspa_top.shift.sdc``            constraints of the scan shift mode
   ================================= ==================================================

The macro of run MS4 is 2905.44 x 4498.20 µm, class ``BLOCK``, with its
origin at (0, 0), no site and no symmetry. It obstructs Metal1 to TopMetal2
from y = 0 to 4487.845 µm over its full width.

2 Pins
======

Lanes enter on the west edge, beams leave on the east edge, and the
register port, epoch, resets and test pins sit on the south edge. The north
edge has no pin. The signal pins of run MS4 are counted by edge and layer
below.

.. table:: Signal pins by edge and layer, run MS4

   ========= ========= ======
   Edge      Layer     Pins
   ========= ========= ======
   west      Metal3    22
   east      Metal3    72
   south     Metal2    101
   ========= ========= ======

The ports are grouped as below. ``K`` and ``N`` run from 0 to 3.

.. table:: Port groups and their edge, run MS4

   ================================================= ==== =====
   Ports                                             Pins Edge
   ================================================= ==== =====
   ``lane_clkK``, ``lane_dataK[3:0]``                20   west
   ``core_clk``, ``lane_rst_n``                      2    west
   ``beamN_i[7:0]``, ``beamN_q[7:0]``                64   east
   ``beamN_valid``, ``beamN_ready``                  8    east
   ``reg_clk``, ``reg_req``, ``reg_we``, ``reg_ack`` 4    south
   ``reg_addr[11:0]``                                12   south
   ``reg_wdata[31:0]``, ``reg_rdata[31:0]``          64   south
   ``core_rst_n``, ``reg_rst_n``, ``epoch``          3    south
   ``scan_in[7:0]``, ``scan_out[7:0]``               16   south
   ``scan_en``, ``test_mode``                        2    south
   ================================================= ==== =====

Lane K's clock and data pins lie within the height of antenna K's SRAM
pair, and beam N's pins within the height of engine N. The ``core_clk`` pin
lies on the west edge at y = 2250.36 µm (MS4), within 2 µm of the middle of
the gap between the SRAM pairs of antennas 2 and 1.

3 Clocks and resets
===================

``core_clk`` must be balanced with the clocks of the front end and the
demodulator, which exchange synchronous data with the block. The lane
clocks are forwarded by the digitizers and are never generated on chip.
``reg_clk`` comes from the control processor. The clocks are listed below
with the insertion that the block presents from its pin.

.. table:: Clock requirements

   ================ ======== =========== ====================== ========================================
   Clock            Period   Duty        Source                 Insertion presented (MS4)
   ================ ======== =========== ====================== ========================================
   ``core_clk``     8.51 ns  50%         chip clock tree        2.020 to 2.723 ns slow, 0.858 to
                                                                1.276 ns fast (section 4)
   ``lane_clkK``    20.0 ns  45% to 55%  forwarded by digitizer 1.116 to 1.216 ns slow, 0.461 to
                                                                0.496 ns fast, to the capture flops
   ``reg_clk``      40.0 ns  50%         control processor      0.617 to 0.699 ns slow, 0.272 to
                                                                0.312 ns fast (Liberty clock tree arcs)
   ================ ======== =========== ====================== ========================================

The ``core_clk`` insertion must stay at or below 5.1 ns from the pin to
every register and SRAM of the block, with 0.8 ns of skew. The lane figures
come from ``lane_timing`` of run MS4. In shift mode ``core_clk`` runs at
40 ns and drives every tree through the clock muxes.

The engines' registers are reached through each engine's own tree, whose
insertion the top reads from the engine views and balances its own
registers against. A new engine view therefore moves these figures once
the top's clock tree is built again.

The three reset pins may be asserted in any order and at any time. A
typical start-up holds all three low until every clock runs, then releases
``core_rst_n`` first, ``reg_rst_n`` next and ``lane_rst_n`` last. The block
accepts no register access while its core or register side is in reset and
answers no request with a stale acknowledge. Release of each reset pin is
bounded by 8.51 ns to the reset synchronizers, and removal is not timed.

4 Port budgets
==============

Every port budget is taken against the mean ``core_clk`` or ``reg_clk``
arrival at the block's registers, through ``at_mean_arrival`` in the SDC.
Inputs are driven by ``sg13g2_buf_4`` and every output carries 10 fF. The
budgets of both modes are listed below.

.. table:: Port budgets by mode

   ==================================================== ========= ==================== ================
   Ports                                                Clock     Functional           Shift (core_clk)
   ==================================================== ========= ==================== ================
   ``beamN_i``, ``beamN_q``, ``beamN_valid``            core_clk  output 3.8 ns        output 16.0 ns
   ``beamN_ready``                                      core_clk  input 4.3 ns         input 16.0 ns
   ``epoch``                                            core_clk  input 3.4 ns         input 16.0 ns
   ``lane_dataK``                                       lane_clkK input 3.5 to 6.5 ns, input 16.0 ns
                                                                  both edges
   ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` reg_clk   input 20.0 ns        input 16.0 ns
   ``reg_ack``, ``reg_rdata``                           reg_clk   output 18.0 ns       output 16.0 ns
   ``scan_in``                                          core_clk  input 4.0 ns         input 16.0 ns
   ``scan_out``                                         core_clk  output 4.0 ns        output 16.0 ns
   ==================================================== ========= ==================== ================

Each lane's data are center-aligned and valid from 3.5 ns before to 3.5 ns
after each edge of its clock. ``test_mode`` and ``scan_en`` are held at 0
in the functional mode and at 1 in shift.

The ``core_clk`` insertion that the block presents was measured by
``flat_timing`` on both final netlists of run MS4 with their parasitics.
It covers 3,233 sinks of the top and 27,020 of the four engines.

.. table:: core_clk insertion presented at the pin, run MS4

   ========= ============ ============ ============
   Corner    Earliest     Latest       Skew
   ========= ============ ============ ============
   slow      2.020 ns     2.723 ns     0.702 ns
   fast      0.858 ns     1.276 ns     0.419 ns
   ========= ============ ============ ============

The Liberty views' own clock tree arcs for ``core_clk`` reach 3.455 ns
(slow), because the views were written with ``test_mode`` free, so that
``core_clk`` also reaches the lane and register flops through their muxes.
The views are now written with both test controls at 0, and the shift
views separately. Written so on MS4's routed top, the functional view's
tree path is 1.968 to 2.763 ns and the shift view's 1.968 to 3.455 ns
(slow).

5 Supplies
==========

The block has one supply net pair, ``VDD`` and ``VSS``, both on TopMetal2.
The pins are the block's horizontal TopMetal2 straps, 4.00 µm wide at a
60 µm pitch per net across the whole die, and each strap reaches both the
east and the west edge. The grid of run MS4 is listed below.

.. table:: Supply pins, run MS4

   ====== ======== ========== ======== ========================== ==========
   Net    Use      Layer      Straps   First strap (lower edge)   Edges
   ====== ======== ========== ======== ========================== ==========
   VDD    power    TopMetal2  74       y = 49.34 µm               east, west
   VSS    ground   TopMetal2  75       y = 19.34 µm               east, west
   ====== ======== ========== ======== ========================== ==========

The chip must join every strap at the east or west edge on TopMetal2,
because the LEF obstructs TopMetal2 over the block and the kit has no metal
above it. Below TopMetal2 the block carries its own TopMetal1, Metal5 and
Metal1 grid (*Cavansite-MSPA physical design*, section 4).

The specification allows a static drop of 3% on each rail, and the drops of
the chip and of the block add. The block's share is 1.5% at the top and
1.5% inside each engine, so the chip grid may drop no more than 1.5% up to
the block's straps. Run MS4 measured 0.07% inside the engine, and the top's
last figure is 0.28% from run MS3.

6 Scan
======

In shift mode (``test_mode`` and ``scan_en`` at 1) the lane and register
clock trees are driven from ``core_clk`` through their clock muxes, and
every flop of the block shifts on ``core_clk`` at up to 25 MHz. Chain ``i``
runs from ``scan_in[i]`` through chain ``i % 2`` of engine ``i / 2`` and a
segment of the top's own flops to ``scan_out[i]``. The chains were traced
in the final netlists of run MS4 and are listed below.

.. table:: Scan chains, run MS4

   ======= =============== ============ ========= =========== ===============
   Chain   Ports           Engine       Engine    Top flops   Lockup latches
                                        flops
   ======= =============== ============ ========= =========== ===============
   0       ``scan_*[0]``   u_engine0    3,377     460         2
   1       ``scan_*[1]``   u_engine0    3,377     460         0
   2       ``scan_*[2]``   u_engine1    3,377     460         2
   3       ``scan_*[3]``   u_engine1    3,377     460         0
   4       ``scan_*[4]``   u_engine2    3,377     460         2
   5       ``scan_*[5]``   u_engine2    3,377     460         0
   6       ``scan_*[6]``   u_engine3    3,377     460         2
   7       ``scan_*[7]``   u_engine3    3,377     459         2
   ======= =============== ============ ========= =========== ===============

Every chain holds 3,837 flops except chain 7, which holds 3,836. A pattern
therefore needs 3,837 shift cycles, 153.5 µs at 25 MHz.

7 Views as read
===============

``make handoff-check`` (``scripts/handoff_check.py``) opens each view in
the tool that reads it and prints one ``PASS`` or ``FAIL`` line per view. A
missing view, a tool that stops or prints an error, a line it cannot parse
or an empty result fails. Its reports are written to
``build/handoff/check``. The views of run MS4 read as listed below.

.. table:: Views of run MS4 as read

   ============ ============ ==================================================== ========
   View         Tool         Read                                                 Verdict
   ============ ============ ==================================================== ========
   LEF          OpenROAD     ``mspa_top``, ``BLOCK``, 2905.44 x 4498.20 µm,       PASS
                             origin 0, no site or symmetry, 197 pins (195 signal
                             pins, each on one edge and named as in the netlist,
                             VDD and VSS), obstructions Metal1 to TopMetal2
   Liberty slow OpenSTA      one cell with 197 pins, 708 port arcs against flat   FAIL
                             timing, worst 0.957 ns (``scan_out[4]``)
   Liberty typ  OpenSTA      as slow, worst 0.544 ns (``scan_out[4]``)            FAIL
   Liberty fast OpenSTA      as slow, worst 0.440 ns (``scan_in[4]`` hold)        FAIL
   GDS          KLayout      top cell ``mspa_top``, 277 cells, ``mspa_engine``    PASS
                             (4 placed) and both SRAM cells with geometry, 38
                             layers each named in the kit's layer properties,
                             2905.44 x 4498.20 µm as the LEF
   ============ ============ ==================================================== ========

The LEF is read after the kit's technology and standard-cell LEFs and the
LEFs of both SRAMs. Its pins are compared with the ports of ``mspa_top.v``.

Each Liberty arc is compared with flat timing of both final netlists at the
same corner, the engines by their own netlist and SPEF and the top by its
SPEF. The flat session takes the functional SDC's clocks, driver and
exceptions, and times as ``write_timing_model`` does: no derates, clock
ports undriven, source latency 0 and every data input starting at 0 ns. A
clock-to-output arc is compared with the latest arrival at the port, and a
setup or hold arc with the worst margin over the endpoints of its capture
edge. Outputs are compared at 1 fF, the index point nearest the SDC's
10 fF load, and the setup and hold arcs are scalar, taken with the SDC's
``sg13g2_buf_4`` driver. The tolerance is 0.05 ns, the hold uncertainty of
every clock and so the least margin that the constraints give a port path.
A port on one side only, an arc without its flat path and a capture clock
that a port reaches in flat timing without an arc all fail.

The worst difference of each port group at the slow corner of run MS4 is
listed below (Liberty less flat).

.. table:: Liberty against flat timing, slow corner, run MS4

   ================= ==== ================= ========= ================== ============ ========= =========
   Group             Arcs Port              Clock     Arc                Liberty (ns) Flat (ns) Diff (ns)
   ================= ==== ================= ========= ================== ============ ========= =========
   beam data out     128  ``beam3_q[2]``    core_clk  clock to output    3.951        3.993     -0.042
   beam valid out    8    ``beam3_valid``   core_clk  clock to output    2.615        2.573     +0.042
   beam ready in     16   ``beam3_ready``   core_clk  hold               0.841        0.840     +0.001
   epoch in          4    ``epoch``         core_clk  hold               1.097        1.096     +0.001
   lane data in      128  ``lane_data3[0]`` lane_clk3 hold, falling edge -0.369       -0.364    -0.004
   register port in  184  ``reg_addr[10]``  reg_clk   hold               0.094        0.094     0.000
   register port out 132  ``reg_rdata[27]`` reg_clk   clock to output    1.186        1.766     -0.580
   resets            12   ``reg_rst_n``     core_clk  setup              -1.874       -1.873    -0.001
   scan in           32   ``scan_in[4]``    core_clk  hold               0.313        0.909     -0.597
   scan out          16   ``scan_out[4]``   core_clk  clock to output    3.753        4.709     -0.957
   test controls     48   ``scan_en``       core_clk  setup              12.985       12.433    +0.552
   ================= ==== ================= ========= ================== ============ ========= =========

Every port and arc was found on both sides. The arcs that stay within the
top agree to 0.004 ns, and the beam outputs, which leave the engines, to
0.042 ns. The register port outputs and scan outputs are optimistic in the
Liberty. Their output buffers drive the long wire to the south edge
(``output5483`` drives 132 fF to ``reg_rdata[14]``), and the Liberty's
load axis stands for the whole load of that buffer, so the block's own wire
is left out. A session on the routed database with the engine views gives
1.698 ns for ``reg_rdata[14]``, as flat timing does, against 1.164 ns in
the Liberty. Until the views are written otherwise, the chip must time
``reg_ack``, ``reg_rdata`` and ``scan_out`` from the flat netlists and
SPEF. The ``scan_in`` hold and ``scan_en`` setup arcs run into the engines
and differ through the engine's timing view, whose cause has not been
traced.

8 Known misses
==============

The block is not signed off. Its open items stand in ``signoff/pending``
with their figures, and those that concern integration are listed below.

.. table:: Misses that concern integration

   ================================== ============================================= ===
   Item                               Figure                                        Run
   ================================== ============================================= ===
   lane 1 port skew (``clocks``)      0.728 ns against 0.6 at the slow corner       MS7
   ``reg_rdata[15]`` output hold      -0.0047 ns in shift mode, fast corner         MS7
   clock slew at one register         178 ps against 150, typical corner only       MS7
   ``mspa_top:drc``, ``lvs``          not judged by the top's own sign-off, which   MS7
                                      was killed for memory; see the release run
   Liberty against flat timing        functional ports agree; ``scan_out[3]``       MS7
                                      1.466 ns and ``scan_in[2]`` 0.730 ns apart
                                      at the slow corner (section 7)
   ================================== ============================================= ===

The slew and capacitance pins and the flat ``core_clk`` skew of MS5 are
met in MS7 (slow skew 0.780 ns against 0.8). The pin, clock, supply and
scan tables of sections 2 to 6 were read from run MS4 and have not been
read again from MS7, whose floorplan, pins and grid come from the same
scripts.
