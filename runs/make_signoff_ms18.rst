.. ===========================================================================
.. make_signoff_ms18.rst -- run MS18 of both levels
.. ===========================================================================

Run MS18
========

1 Run
=====

MS18 lays out both levels from an empty build folder in a clone of
``7d52068``, which nothing changed while it ran, with one command::

   make NUM_CORES=10 SIGNOFF_JOBS=5 RECORD=1 signoff

``RECORD=1`` makes each level's sign-off write its figures into the
clone's ``runs/signoff.csv`` (``--record``). ``7d52068`` adds two things to
the layout of MS17 (``d8009be``):

- the top's repair on the routed database trims the ``core_clk`` skew of
  both levels at the tap chains on each round's extraction
  (``flow/scripts/top_skew_trim.tcl``, *Cavansite-MSPA physical design*,
  section 5.6), and counts a skew over 0.75 ns at either corner as a
  violation;
- the reset pins' max delay and hold cut end at the registers'
  asynchronous pins (*Cavansite-MSPA constraints*, section 5, rows 7 and
  8).

2 Engine
========

The engine's inputs are those of MS17, and its flow gave the same figures
at every step that was compared: 382 diodes at port gates and 43 at SRAM
inputs before global routing, the repair's input at +0.437 ns setup and
-0.003 ns hold, and one round to +0.355 and +0.049 ns with 102 diodes at
port gates and one at an SRAM input.

The engine's sign-off passed every check but ``rtl``, which stays a
``tool:`` row (``signoff/pending``) with the same 18 registers of
``g_path[1].u_filter`` as in MS15 to MS17::

   OPEN  rtl          5 of 6 items passed, 2650 s
         fail registers: 18 of 6779 registers' next states differ from the RTL: g_path[1].u_filter.fi_q[0], ...
   PASS  mutants      2 of 2 items passed, 2884 s
   PASS  drc          3 of 3 items passed, 6412 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mspa_engine (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9.0352e+05 ... setup_slack_ns=0.3238 hold_slack_ns=0.048789 timed_endpoints=27283 exceptions=4 excepted_endpoints=0

The mutant survivors are 20 and 107, as in MS16 and MS17. ``drc`` took
6,412 s beside the top's repair, against 4,181 s in MS17.

3 Top: repair on the routed database
====================================

The top's flow up to the routed database gave the same clock tree figures
as MS17 (137 delay cells ahead of the taps, seven far sinks) and the same
diodes before global routing (80 at port gates, 608 at SRAM inputs, 1,785
at engine pins). The repair's input differed from MS17's in setup
(-3.977 against -2.505 ns) and came with the same ``core_clk`` skew::

   [INFO FLW-0953] Before repair, slow: core_clk skew 0.902 ns, from 2.990 ns (engine2, u_engine2) to 3.891 ns (clock_tap_antenna2, u_delay_buffer3.bank_enable[1]$_SDFF_PN0_/CLK).
   [INFO FLW-0953] Before repair, fast: core_clk skew 0.515 ns, from 1.322 ns (engine2, u_engine2) to 1.837 ns (clock_tap_antenna2, u_delay_buffer3.bank_enable[1]$_SDFF_PN0_/CLK).

In round 1 the skew trim moved three delay cells, and the engine trim then
put two ``sg13g2_buf_16`` ahead of each engine pin and resized the tap
buffers of engines 0 and 1::

   [INFO FLW-0954] Round 1: inserted a delay cell at clock_tap_antenna3; skew 0.851 ns (u_regport.cfg_wdata[28]$_DFFE_PP_/CLK to u_delay_buffer3.bank_enable[1]$_SDFF_PN0_/CLK), 0.738 ns expected.
   [INFO FLW-0954] Round 1: removed a delay cell at clock_tap_antenna2; skew 0.768 ns (u_regport.cfg_wdata[28]$_DFFE_PP_/CLK to u_delay_buffer3.bank_enable[1]$_SDFF_PN0_/CLK), 0.703 ns expected.
   [INFO FLW-0954] Round 1: removed a delay cell at clock_tap_antenna1; skew 0.703 ns (u_regport.cfg_wdata[28]$_DFFE_PP_/CLK to u_delay_buffer1.sram_word[0]$_DFF_P_/CLK), 0.661 ns expected.
   [INFO FLW-0955] Round 1: 3 delay cells moved; slow skew 0.661 ns with the engines at the top's mean 3.336 ns.

Round 2 routed every net
again and took the antenna 2 group's latest sink from 3.795 to 3.951 ns,
so its skew of 0.838 ns counted as a violation and round 3 took one more
cell out of the antenna 2 chain. Round 3 was clean and was kept::

   [INFO FLW-0953] After round 3, slow: core_clk skew 0.655 ns, from 3.075 ns (clock_tap_antenna2, u_epoch.epoch_count[114]$_SDFFE_PN0P_/CLK) to 3.730 ns (clock_tap_antenna2, u_delay_buffer3.bank_enable[1]$_SDFF_PN0_/CLK).
   [INFO FLW-0953] After round 3, fast: core_clk skew 0.434 ns, from 1.345 ns (clock_tap_gap2, u_epoch.idle[1][9]$_DFFE_PP_/CLK) to 1.779 ns (clock_tap_antenna2, u_delay_buffer3.bank_enable[1]$_SDFF_PN0_/CLK).
   [INFO FLW-0985] eco_round3 is kept: 0 0 0.0 -0.0 antenna, slew and capacitance violations, skew over its limit less the margin and worst negative slack in ns.

.. table:: Top before repair and after each round of MS18 (repair's extraction)

   ========================== =========== ========= ========= =========
   Figure                     before      round 1   round 2   round 3
   ========================== =========== ========= ========= =========
   worst setup slack          -3.977 ns   -0.007 ns +0.006 ns +0.099 ns
   worst hold slack           -0.293 ns   -0.131 ns -0.039 ns +0.014 ns
   total negative setup slack -57.8 ns    -0.01 ns  0.00 ns   0.00 ns
   slew violations            134         7         0         0
   capacitance violations     69          5         1         0
   nets over an antenna rule  0           0         0         0
   ``core_clk`` skew, slow    0.902 ns    0.715 ns  0.838 ns  0.655 ns
   ``core_clk`` skew, fast    0.515 ns    0.470 ns  0.511 ns  0.434 ns
   delay cells moved          --          3         0         1
   diodes at engine pins      --          79        41        41
   ========================== =========== ========= ========= =========

Round 1 also put two diodes at SRAM inputs. The skew in this table is the
repair's reading: the top's sinks and each engine's pin arrival plus its
view's clock tree paths.

4 Top sign-off
==============

The top's sign-off, with ``--record``, passed every check but ``levels``,
which follows the engine's ``rtl`` row, and wrote its figures into
``runs/signoff.csv`` in place of MS16's::

   PASS  slack        36 of 36 items passed, 729 s
   PASS  clocks       25 of 25 items passed, 790 s
   PASS  exceptions   3 of 3 items passed, 791 s
   PASS  lvs          11 of 11 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 2632 s
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mspa_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... cell_area_um2=5.057e+05 ... setup_slack_ns=0.09922 hold_slack_ns=0.014467 timed_endpoints=19230 exceptions=16 excepted_endpoints=396 max_delays_ns=8.51

The endpoints under the top's exceptions are 396, against MS17's 408. On
MS17's netlist the 408 were traced exception by exception (one session of
``sta`` at the slow corner, ``find_timing_paths`` between each pair of
clocks and from the reset pins): each of the reset pins' two lines covered
its 16 synchronizer clear pins and the input pins of the antenna diodes
``block_diode_4``, ``block_diode_22`` and ``block_diode_36`` on the three
reset nets, in both modes, which makes the 12. Each lane crossing line also
covered one scan data pin in each direction, and each register port line
one, where a chain passes between the domains; their reason now names
them. With the reset lines ending at the asynchronous pins, the same
session on MS17's netlist counted 16 endpoints for each reset line, as
sign-off does here.

The bench took 51 s in all, over the 40 s that sign-off notes for
``gatesim`` and ``mutants``. The mutant survivors are 1 and 93, as in CI17
and CI18.

5 Hand-off check
================

``make handoff-check`` ran in the clone beside the top's sign-off, on the
views that ``make signoff`` had built, and passed 8 of 11 items. The LEF,
the GDS and the SDC of both modes at all three corners pass (every one of
12,656 endpoints read alone has the slack of the session that wrote the
file). The three Liberty views fail at ``scan_in[0]`` and ``scan_in[1]``
alone, as in MS9 and MS16::

   FAIL handoff slow lib: mspa_top with 197 pins read by sta, 594 arcs against flat timing at 0.001 pF, worst -0.518 ns at scan_in[0] setup_rising (tolerance 0.05 ns); 8 problems, ...
   FAIL handoff typ lib: ... worst +0.381 ns at scan_in[0] hold_rising (tolerance 0.05 ns); 8 problems, ...
   FAIL handoff fast lib: ... worst +0.259 ns at scan_in[0] hold_rising (tolerance 0.05 ns); 8 problems, ...
   handoff: 8 of 11 items passed

6 Own checks
============

``make signoff`` runs the own checks after the top's sign-off::

   PASS four_state: 7 of 7 items passed
   PASS scan_flush: 24 of 24 items passed
   FAIL flat_timing: 13 of 14 items passed (log build/own/logs/flat_timing.log)
   PASS lane_timing: 16 of 16 items passed
   PASS partitions: 9 of 9 items passed
   PASS read_latency: 6 of 6 items passed
   PASS filter_cones: 2 of 2 items passed

``flat_timing`` passes the ``core_clk`` skew at both corners, with the
figures that the repair read on its own extraction, and fails on setup at
the slow corner alone::

   PASS flat_timing slow skew: 0.655 ns from 3.075 to 3.730 ns (limit 0.8 ns); top 3.075 to 3.730 ns, engines 3.169 to 3.547 ns
   PASS flat_timing fast skew: 0.434 ns from 1.345 to 1.779 ns (limit 0.8 ns); top 1.345 to 1.779 ns, engines 1.415 to 1.593 ns
   FAIL flat_timing slow setup: worst -0.134 ns, total -0.134 ns (paths in .../build/own/flat_timing/setup_slow.rpt)
   PASS flat_timing slow hold: worst 0.158 ns
   PASS flat_timing fast setup: worst 1.677 ns, total 0.000 ns
   PASS flat_timing fast hold: worst 0.014 ns

The one failing endpoint is the scan data pin of
``u_engine0/u_reader.wc_q[0][15]``, from ``scan_in[1]``, which the
functional mode times against ``core_clk`` with a budget of 4.0 ns::

   3.547    3.547   clock network delay (propagated)
   4.000    7.547 ^ input external delay
   0.362    7.909 ^ scan_in[1] (in)
   0.357    8.266 ^ wire9026/X (sg13g2_buf_8)
   1.980   10.246 ^ input5403/X (sg13g2_buf_1)
   0.817   11.062 ^ u_engine0/scan_in1_buffer/X (sg13g2_buf_1)
   0.016   11.078 ^ u_engine0/u_reader.wc_q[0][15]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   ...
  -0.134   slack (VIOLATED)

A ``sg13g2_buf_1`` drives the net to engine 0's pin in 1.98 ns, and the
engine's own input buffer then takes 0.82 ns on that edge. This is the
port whose Liberty view differs from flat timing by up to 0.52 ns
(section 5): sign-off and the repair time the engine from its views,
which take the pin's edge as the view's table gives it, so neither reads a
violation there, and only flat timing sees the slow edge. In MS17
the path was not among the five worst of its group (worst +0.102 ns). The
cause is the one listed as open since MS9, that nothing limits the edge at
an engine pin; it was not mended in this run.

``strict_antenna`` ran last, on both GDS files side by side (the engine's
at 2 threads, the top's at 4 threads in 57.6 minutes), and passed. Besides
the net inside the engine at 200.12 that MS17 showed, the top's GDS has
two nets of its own a little over the rule on Metal4, which may stand (up
to 220)::

   NOTE mspa_top: gate in mspa_top at polygon: (1254.38,1790.71;...), Ant.b_Metal4 202.94 against 200, worst 202.94
   NOTE mspa_top: gate in mspa_top at polygon: (1254.38,1788.745;...), Ant.b_Metal4 202.94 against 200, worst 202.94
   NOTE mspa_top: gate in mspa_top at polygon: (815.66,1720.49;...), Ant.b_Metal4 200.37 against 200, worst 200.37
   NOTE mspa_top: gate in mspa_top at polygon: (815.66,1722.455;...), Ant.b_Metal4 200.37 against 200, worst 200.37
   mspa_top: 6 gates over the cumulative metal rule, 0 other markers
   strict_antenna: 2 of 2 items passed

Those two nets were not traced to their cells.

7 End of the run and the release run
====================================

``make signoff`` ran to its end 6 hours 13 minutes after it
started, and exited with status 2 (make's own, for the target's status 1),
because ``flat_timing`` failed; both sign-off runs ended OPEN, which exits
0.

The top's release run (``signoff run signoff/mspa_top.toml --release -j 4
--out build/signoff_release/mspa_top``) was started by hand in the clone
once the recording run had written ``runs/signoff.csv``, beside the own
checks. It compares with the record, and ``record`` passed; it fails on
``levels``, because the release bars take no pending row::

   PASS  drc          3 of 3 items passed, 2728 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mspa_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

No release run of the engine was made. ``make integration-tables RUN=MS18``
then wrote ``doc/integration_tables.rst`` in the clone from the views, the
hand-off check's reports, the top's release report and the engine's
report.
