.. ===========================================================================
.. design_review.rst -- review findings and their coverage
.. ===========================================================================

==========================================
Cavansite-MSPA design review
==========================================

1 Findings on the plan
======================

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification, and the testbench run
(``+test=NAME`` of ``tb/mspa_tb.sv``) or check that covers it.

.. list-table:: Findings R1 to R13
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Metal1, Metal5 and TopMetal2 are all horizontal, so a top grid of those layers has no via site and its rails and the SRAM supply pins float.
     - Vertical TopMetal1 straps over the top's own regions, Metal5 stripes over the SRAMs joined to them, TopMetal2 over the whole die.
     - grid and ir checks of the top
   * - R2
     - high
     - Clocking the SRAMs 0.3 to 0.5 ns early leaves too little of the 0.8 ns skew for two levels and four engines up to 2.8 mm from the clock pin.
     - SRAM clocks balanced with their registers (at most 0.1 ns early), delay cells for the SRAM input hold, skew split as 0.3 ns in the engine, 0.3 ns at the top and 0.2 ns between the levels.
     - flat timing script (skew, insertion and SRAM read slack at both corners)
   * - R3
     - medium
     - The engine outline held the cells but neither the model table nor the 15 to 20% that the tree and repairs add.
     - Outline sized from the first synthesis plus the macro plus that growth.
     - ``scripts/check_floorplan.py`` (aspect, utilization, channels)
   * - R4
     - high
     - With antenna 0 at 160 µs and antenna 1 at 0, ``beamN_ready`` low for about 430 cycles beyond the FIFO uses up the slack. The engine then waits for a word that can never become safe, or reads an aliased word.
     - Full-width counts, the delay clamped to KMAX, one guard word, and on overrun a sticky flag with the output discarded while the engine steps on (spec 5.7).
     - ``overrun``
   * - R5
     - high
     - A digitizer that stops for 1 ms stalls all four beams, and a short ``lane_rst_n`` pulse shifts the antennas against each other.
     - Antenna valid state (lane reset, disable, timeout). Invalid antennas are neither waited for nor added and return only at an epoch.
     - ``lane_stop``, ``lane_reset``
   * - R6
     - high
     - A segment rewritten one word per access can be loaded half old and half new.
     - Two slots an antenna, the arm bit set last, loads only of armed slots, writes into armed or active slots refused.
     - ``segments``
   * - R7
     - high
     - Clearing the packer counts at the epoch makes the write address jump, and an epoch in core time moves each engine's origin by its backlog.
     - Free-running counts, the epoch latches them as origins, beam valid low until the first epoch.
     - ``epochs``
   * - R8
     - medium
     - A register-domain reset during a pending access lets a request right after the reset complete on a stale acknowledge.
     - Busy level from the core side. After its reset the front end waits for busy and acknowledge both low.
     - ``reg_reset``, and ``lane_overflow`` with ``core_clk`` at 40 ns, where an engine access outlasts the front end's own restart and the access raised in the first ``reg_clk`` cycle after the reset would complete on the old acknowledge
   * - R9
     - high
     - A two-entry skid with registered inputs and outputs loses or repeats a sample when ``beamN_ready`` falls.
     - 8-entry output FIFO at the top with a registered space signal, and a count of words in flight in the engine.
     - ``random_ready``
   * - R10
     - medium
     - Identical engines cannot tell which antenna their slot serves.
     - The top announces the antenna of each slot and tags every response with its antenna and word.
     - ``workload`` (four engines on different delay models)
   * - R11
     - low
     - The read latency was stated as five and as six cycles.
     - Six cycles from request register to window register, within the budget of 7, with tagged responses.
     - assertion in ``mspa_buffer_reader``, active in every run
   * - R12
     - low
     - Two macros hold 8192 samples, but fewer are usable.
     - KMAX = 8160 samples (163.2 µs) stated and clamped (spec 3.4).
     - ``overrun`` (exact compare at KMAX first)
   * - R13
     - low
     - The core-to-lane Gray pointer was bounded by the 20 ns lane period although it can change every 8.51 ns.
     - Every crossing is bounded by the shorter period of its two clocks (8.51 ns).
     - sdc, constrained and crossings checks

2 Findings of the second review
===============================

A second reading of the plan against the requirements gave the cases
below. Each held for the plan and is fixed in the specification.

.. list-table:: Findings R14 to R19
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14
     - high
     - A slot armed after its start sample has passed stays armed, so both slots of the antenna refuse writes for good, and an arm bit kept in SRAM can power up set.
     - Arm bits are reset flops outside the SRAM. A late slot clears its arm bit and sets the late flag, and ARM_CLEAR disarms a slot that was not loaded (spec 5.2).
     - ``segments``
   * - R15
     - high
     - After an overrun the engine jumped forward while its polynomials stepped once a sample, so its phase was 0.9 ms old after a 1 ms stall.
     - No jump. The engine steps through every sample and segment switch and discards the output while it is behind (spec 5.7).
     - ``overrun``
   * - R16
     - high
     - The epoch that readmits one antenna moved the origin of every antenna, so the armed segments of healthy antennas started seconds late.
     - Valid antennas keep their origins. A returning antenna gets its origin from the elapsed count of a valid one (spec 5.1).
     - ``lane_stop``, ``epochs``
   * - R17
     - high
     - With every lane in reset the engines ran ahead of real time at 58.75 MS/s and then stalled on return.
     - An engine with no valid antenna stops with beam valid low, and the next epoch is a start. Valid antennas pace the engine even when unloaded (spec 5.1, 5.7).
     - ``epochs``
   * - R18
     - medium
     - A returning antenna added up to 8000 samples from before its interruption, and an early epoch added words never written.
     - Admission count. An antenna takes part only with samples at or after the count latched by the epoch that made it valid (spec 5.6).
     - ``lane_stop``
   * - R19
     - medium
     - Segment times had no defined meaning across the 32-bit count wrap.
     - Modulo 2^32 comparisons, segments armed less than 2^31 samples ahead, modulo 2^29 word counts (spec 3.2, 5.2).
     - ``wrap``

3 Findings of the closure review
================================

Run MS3 and the documents were read against the targets once both levels
had been signed off for the first time. The findings below give the case
seen in MS3, the fix, and the run or check that shows it.

.. list-table:: Findings C1 to C14
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The top's ``core_clk`` tree was a stock tree from a pin anywhere under the crossbar band. Flat insertion was 5.330 ns and skew 1.412 ns at the slow corner, and port skew 0.594 ns because the east-strip beam FIFOs were late.
     - The clock pin is placed at mid-height of the west edge. An own trunk (``top_clock_tree.tcl``) runs from it to the middle of the crossbar band and north and south to the outer channels, with fixed taps for each SRAM pair, each channel height, each engine pin and the east strip, and the tree builder runs below the taps only. Each tap is delayed by buffers until its registers meet the engines' registers, taken as the engine pin's arrival plus the insertion in the engine's views (``top_clock_balance.tcl``). At global route (run TC1) flat insertion was 3.409 ns and skew 0.529 ns at the slow corner.
     - ``flat_timing``, sign-off ``clocks``, ``scripts/clock_tree_figures.tcl`` (run TC1). Run MS4: 2.723 ns and 0.702 ns at the slow corner, 1.276 ns and 0.419 ns at the fast corner. Run MS9: 3.568 ns and 0.616 ns slow, 1.685 ns and 0.352 ns fast, and sign-off ``clocks`` passes with a ``core_clk`` port skew of 0.195 ns. Run MS11, on the engine tree of ``417a4cc``: 3.661 ns and 0.713 ns slow, 1.686 ns and 0.372 ns fast, port skew 0.215 ns, and ``flat_timing`` missed setup at ``beam0_q[1]`` by 0.129 ns and hold at ``u_epoch.epoch_sample`` by 0.011 ns, because the engines' registers arrived 0.15 ns before the top's and set the flat reference. Run MS12 (``c81308b``), with each engine pin brought to the top's mean on the routed extraction (``top_engine_trim.tcl``): 3.682 ns and 0.579 ns slow, 1.702 ns and 0.310 ns fast, port skew 0.233 ns, and ``flat_timing`` passes 14 of 14 (+0.027 ns setup, +0.012 ns hold); its top sign-off missed ``beam0_q[1]`` by 0.009 ns, because the flow's SDC took a lane FIFO register as the port reference. Run MS13 (``f348225``, the reference picked with the test controls held low): top SIGNOFF PASS (+0.087 ns at ``beam0_q[1]``), every own check passes, flat 3.652 ns and 0.559 ns slow, 1.675 ns and 0.290 ns fast (*Runs MS12 and MS13*). Run MS18 (``7d52068``, one ``make signoff`` from an empty build folder, with the skew trim of ``top_skew_trim.tcl`` on the routed database): flat 3.730 ns and 0.655 ns slow, 1.779 ns and 0.434 ns fast, sign-off ``clocks`` passes; ``flat_timing`` fails on slow setup at ``scan_in[1]`` alone (-0.134 ns, *Run MS18*, section 6).
   * - C2
     - medium
     - The engine tree had 2,368 buffers (106,313 µm²) for 6,754 flops and 2.24 ns of insertion against the planned 1.2 ns, from a clock pin at the engine's north-west corner.
     - The clock pin is placed at mid-height of the west edge, facing the top's tap. Tree settings were tried on MS3's placed engine (run K1). Repeaters every 400 µm alone left one buffer driving up to 32 sinks (run E7), and every legal setting stayed within the tree builder's run-to-run spread of 2.5 to 2.7 ns at the placement estimate. Run MS4 with branch buffers within 100 µm, repeaters every 400 µm and gate clusters of eight gave a view path of 1.74 to 2.15 ns, 2,961 tree cells and a spread of 0.54 ns, no better than MS3. Run K2 offered the tree builder ``sg13g2_buf_8`` alone below a ``sg13g2_buf_16`` root, which cut the tree from 106,968 to 78,322 µm² on MS9's placed engine and passed the engine's sign-off slack (+0.027 ns), ``clocks``, DRC and LVS, with the latest register 0.19 ns later. It is in the flow from ``417a4cc``. In run MS11 the engine passed sign-off with it (+0.027 ns setup, 0.359 ns clock skew) at 949,826 µm² of design area. The planned 1.2 ns needs a tree of the engine's own and stays open.
     - *Engine clock tree*, ``flat_timing``
   * - C3
     - high
     - Repair at the top's global route stopped on GRT-0183 in the incremental reroute, so the routed top started at -6.22 ns.
     - GRT-0183 is a fault of the installed global router, whose 3D maze search stops when an incremental reroute finds no path in its small region. The top is repaired on complete global routes instead (``top_route_repair.tcl``): the design repair on a first route, setup repair on a second, then the flow's own route of the repaired netlist from scratch. Hold is repaired on placement parasitics, because the resizer's own reroutes still stopped on GRT-0183 when hold was repaired on global-route parasitics (runs GR4, GR6 and GR9).
     - *Top repair at global route* (runs GR1 to GR10). In run MS4 the setup repair on global-route parasitics stopped on GRT-0183 as well, so setup is repaired on placement parasitics too.
   * - C4
     - medium
     - The repair on the routed database timed the nets it changed on placement estimates, and the engine's worst path lost 0.33 ns once they were routed (MS3).
     - The repair runs in rounds of repair, full detailed route and extraction, only where the routed input has a setup, hold, slew, capacitance or antenna violation. Each round is written apart, and the best one (fewest antenna violations, then fewest slew and capacitance violations, then the smallest negative slack) is kept, because every round routes all signal nets again (finding C17).
     - ECO log of each level (``ECO after round N``). Run MS4: the top went from -3.285 to -0.872 to +0.022 ns in two rounds. Run MS5: the top went from -3.630 to -0.013 to +0.084 ns, and the engine's routed input (+0.095 ns, no violation) was kept.
   * - C5
     - medium
     - Twelve engine nets were over the Liberty fanout limit of 8 on the routed database (up to 20 loads), from buffers removed by the repair at global route and from antenna diodes on nets of exactly 8 loads.
     - The flow repairs to a fanout of 7 at every stage, so one diode still fits, and the repair at global route no longer removes buffers.
     - sign-off ``electrical`` of the engine
   * - C6
     - high
     - The delay-buffer read word of antenna 3 reached the crossbar response register of engine 1 1.493 ns late.
     - A tree for each bank select (``sg13g2_buf_8`` beside its register, ``sg13g2_buf_16`` among its muxes, one ``sg13g2_buf_4`` for each eight muxes) and repeater spines on the 256 read-data and 256 response nets (``top_spines.tcl``). No RTL changed, so the read latency is the same. In a separate route of run GR10 the worst response register read +0.06 ns at the slow corner.
     - sign-off ``slack``, met in run MS4 (+0.022 ns); ``read_latency`` could not read MS4's netlist (open)
   * - C7
     - high
     - The register port's read and configuration buses were left unbuffered (RSZ-0075), with 813.5 fF on ``cfg_wdata[23]`` and a ``reg_clk`` root fanout of 16.
     - The register port's 46 write, address, data and request nets are rebuilt as spines of ``sg13g2_buf_4`` every 400 µm (380 µm derived), and the ``reg_clk`` root's 16 leaves are split over two buffers of the root's cell (``top_reg_clock.tcl``). RSZ-0075 came from the repair on the routed database, which reads extracted parasitics and estimates none, so its rebuffering had no parasitic source. The register port's read side has no spine yet and read -4.81 ns at global route in run GR10.
     - sign-off ``electrical`` and ``slack``
   * - C8
     - high
     - Functional hold missed by 0.170 ns at SRAM address pins, and shift-mode hold by 1.382 ns at the lane pins, which the functional SDC of the flow does not repair.
     - Shift mode: the four delay cells ahead of each lane clock mux are off the shift clock path, and the data pins keep theirs as hold margin (run L2, lanes 0 and 1 +0.97 ns slow, +0.33 ns fast at global route). Functional: hold is repaired at global route, and two delay cells on each SRAM input net take 424 µm² of the 60,000 µm² channel of a pair (run GR5, +0.19 ns fast).
     - sign-off ``slack``, hold met in both modes in runs MS4 (+0.011 ns) and MS5 (36 of 36 items)
   * - C9
     - high
     - Each lane's capture flops hung on tree-builder leaves about 870 µm away, with clock-to-data matching of 0.718 to 0.983 ns against 0.6 ns and 406.4 ps of clock slew at ``u_lane_fifo2``.
     - Each lane's tree is built by hand after the tree builder (``lane_trees.tcl``): one cell from the clock mux to each capture group, a repeated trunk to the FIFO, and four delay cells ahead of the mux repeated on every data pin with five buffers that stand for the mux and the capture cell. At global route (run L2) matching was at most 0.237 ns slow and 0.105 ns fast, insertion at most 1.27 ns and clock slew 45.8 ps.
     - ``lane_timing``, sign-off ``clocks``. Run MS4: 16 of 16, matching at most 0.247 ns slow, clock slew within its limit, and lane port skew 0.800 to 0.989 ns against 0.6, because sign-off measures the capture flops against the mean of all the lane's registers, and the FIFO side was 0.9 ns later. From ``5c07e3f`` one delay cell stands ahead of the mux and three after it on the capture branch only, so the FIFO side comes 0.6 ns earlier and the capture flops keep their insertion. Run MS5: sign-off ``clocks`` passes its port skew items. Run MS9: lane port skew 0.268 to 0.342 ns at the slow corner, clock slew 65.5 ps, matching at most 0.332 ns.
   * - C10
     - medium
     - The engine grid had Metal5 only over the model table. Metal5 core straps at a 100.8 µm pitch lay over rails and took away their via stacks to TopMetal1, so pdngen stopped (PDN-0179, run G1).
     - Metal5 core straps 2.0 µm wide at a 75.6 µm pitch (20 rows), each centred between two rails and joined to TopMetal1 (run G2).
     - ``scripts/check_floorplan.py`` grid items, seen to fail on the engine of MS3, and sign-off ``grid`` and ``ir``
   * - C11
     - medium
     - Flat timing counted 1,656 dummy clock loads as drivers without parasitics and dropped the wires behind 189 antenna-diode pins that the flow's netlist leaves out. Reading the whole engine SPEF twice also doubled its inner nets.
     - Flat timing reads sign-off's netlists, reads the engine SPEF once and only its port nets after the SDC, counts outputs without a net apart and fails on any SPEF name it cannot find (run F1).
     - ``flat_timing``, seen to fail on a missing SPEF, a SPEF without one net and the flow's netlists
   * - C12
     - low
     - ``test_mode`` was read by nothing in the engine (sign-off ``structure``).
     - The model table macro is held disabled while ``test_mode`` is 1, so scan shift never writes it at random (spec 2.4). The enable is taken from ``t_v_q[0]``, and the equal register ``ram_men_q`` was removed (``caa9619``).
     - sign-off ``structure`` of the engine (runs MS4 and MS5); ``rtl`` proves the macro inputs again in MS5 (154 of 154)
   * - C13
     - low
     - The partition check admitted 48% to 56% engine utilization around the 52% of the outline.
     - The band is 50% to 54%.
     - ``partitions``, seen to fail on the engine of MS3 (55.0%). The routed engine of MS9 was at 55.1% and failed it. With run K2's tree in the flow, the routed engine of MS11 is at 53.5% and the check passes (9 of 9)
   * - C14
     - low
     - The routed engine packed into its western three quarters.
     - Explained in the plan (section 2.2): the density target of 0.62 lets the placer pack toward the 426 west pins. A placement at 0.55 spread the cells but cost 4.9% of wirelength and 0.12 ns of setup (run D1), so 0.62 stays.
     - *Engine placement density*

4 Findings of the closure runs
==============================

The findings below came from the sign-off and own checks of runs MS4 and
MS5 and from the hand-off check. Each gives the case, the fix and the run
or check that shows it.

.. list-table:: Findings C15 to C19
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C15
     - medium
     - Sign-off ``rtl`` read 1,750 of 6,668 engine registers as different from the RTL on the synthesis netlist of MS5 as on its final one, while ``gatesim`` and ``equiv`` passed (run RN1). The front end reads unpacked arrays as memories, whose flip-flops were named after widened words (``t_word_q[1][0]`` as ``t_word_q[0][3]``), and registers were merged into the rotator's sine-table read ports.
     - The engine is synthesized by ``synth_names.tcl``, which maps arrays word by word before the coarse passes and splits nets and renames flip-flops ahead of ``dfflibmap``, with ``-nordff`` (``f4733dd``). Its synthesis netlist passes ``rtl`` with 6,772 of 6,772 registers (run RN5).
     - sign-off ``rtl`` (runs RN1 to RN5, *Engine register names*). On run MS7's databases, ``rtl`` alone proves every register at every stage up to the repaired final database (run RT1). The full sign-off runs of MS6 and MS7 report 166 registers from a second, optimised reading of the RTL, and MS7's release run, on the same databases, proves every register. The verdict changes from run to run on one netlist. In run MS9, ``rtl`` proved every register in all three of the engine's full runs (778, 943 and 690 s) and in the top's (1,278 s), and failed again in run K2 at 3 jobs on a loaded machine after 4,827 s, so the fault follows the check's run time and is not mended
   * - C16
     - high
     - The top's Liberty views of MS4 gave the clock-to-output of ``scan_out``, ``reg_rdata`` and ``reg_ack`` up to 0.957 ns earlier than flat timing at the slow corner, because the timing model leaves out the wire between a port's buffer and its pin, and placement had pulled the output buffers up to 3.2 mm from their pins. The views also carried the shift arcs and the shift tree.
     - The output buffers are placed at their pins after global placement and held (``358240f``, largest wire 31.8 µm on the placed top). The functional views are written with ``test_mode`` and ``scan_en`` at 0, and a second set of views for shift (``4879660``). The ``scan_in`` hold and ``scan_en`` setup differences of about 0.6 ns come from long input wires at the top and inside the engine and stay open.
     - ``make handoff-check`` (*Hand-off views of run MS4*, *Top port buffers and timing views by mode*); the views are first rebuilt in run MS6. On MS9's views every port group agrees within 0.05 ns but ``scan_in[0]`` and ``scan_in[1]`` (up to 0.563 ns, slow). The cause is a 3.23 mm net with a 2 ns edge at engine 0's pin, which the engine's scalar constraints do not see (*Cavansite-MSPA integration notes*, section 7); the fix, a transition limit on the engine's inputs, is proposed and not run
   * - C17
     - medium
     - The repair on the routed database made the engine of MS5 worse. Its routed input had no violation (+0.095 ns setup, +0.010 ns hold), and the hold margin started two rounds that routed every signal net again and ended at -0.094 and -0.215 ns. The top ended two rounds with 2 slew and 5 capacitance pins just over their limits, on nets that were under them before the round's routing.
     - Rounds run only where the input has a violation, and the best round is kept (``f29798b``). Every net within the repair margin of a limit on its extracted wire after ``repair_design`` is split at its far loads (``1a044be``).
     - ECO log (``FLW-0985``, ``FLW-0982``). Run MS5: the engine kept its routed input. Run MS7, with a third round (``a853157``): the top went from -3.426 to +0.090 ns setup and -0.281 to +0.046 ns hold with no slew or capacitance violation. Keeping the clock wires between rounds stopped the router (run EK1, DRT-1010), so clock nets are still routed again in every round
   * - C18
     - medium
     - The engine of MS5 has one ``M2.b`` marker at (997.44, 473.17), a notch of 0.2099 µm against 0.21 inside net ``_24911_``, where a wrong-way jog reaches the ``A2`` pin of ``_63665_`` 5 nm off the via column. The kit's rule is Euclidean and takes notches, and the technology LEF has no min-step, notch or corner rule, so the router measures nothing inside one net's shape and reported 0.
     - None proven. A min-step rule in a copy of the LEF would mark every ``Via2_YX`` on a minimum wire, and routing the net again over MS5's kept wiring did not converge. The next full route replaces the wire, and the engines of runs MS6 and MS7 have no marker.
     - sign-off ``drc`` of the engine (*Engine M2.b marker of MS5*), 0 markers in MS6 and MS7
   * - C19
     - high
     - Flat timing of MS4 read the top's ``core_clk`` trunk without its wires, because the trunk nets shared their names with cells and the SPEF could not be annotated. With the names apart (MS5), the trunk nets carry 0.44 to 0.53 pF each, a branch below the antenna 2 tap 0.521 pF, and the top's registers spread from 2.979 to 3.952 ns against the engines' 2.900 to 3.281 ns, so slow skew is 1.052 ns against 0.8.
     - No change kept. Channel taps for each SRAM pair (``33860c4``, run TR1) and a trunk over the SRAM column (run TR2) gave 1.358 and 0.724 ns at global route against 0.644 ns for the tree of MS5 and MS7, because the router detours the trunk around the band's TopMetal1 and Metal4 use.
     - ``flat_timing`` passes in run MS7 with slow skew 0.780 ns (2.856 to 3.636 ns) on the same tree. Runs TR1 and TR2 (*Top core_clk trunk at global route*) show that the figure follows the router's path for the trunk

