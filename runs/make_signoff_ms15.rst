.. ===========================================================================
.. make_signoff_ms15.rst -- runs MS15 and MS16 of both levels
.. ===========================================================================

Runs MS15 and MS16
==================

1 Runs
======

MS15 and MS16 lay out the mends of the defects D1 to D5 (engine beam
samples through a stop or start, the check registers after a head-word
write, register accesses across a core reset, the lane synchronizers after
a short reset, and the hand-off SDC) at both levels, at ``NUM_CORES=10``
and ``SIGNOFF_JOBS=5``.

MS15 began in a clone at ``0b4b6fc`` with ``make gds-engine
abstract-engine``, which carries the engine mends. The clone was then
pulled to ``c351021``, which adds the top mends and the hand-off SDC
writer, and ``make signoff RELEASE=1`` ran there from 20:27. The engine's
synthesis digest takes only the engine's own RTL files since ``0b4b6fc``,
and no engine input changed between the two commits, so the engine was
not built again. During the top's repair the clone was pulled to
``1ac6fd7`` and then ``45a364a``, which change only the testbench, the
model, documents and own checks, so that the top's sign-off and own
checks read the tests of D1 to D4. No flow input changed.

MS16 is ``make signoff RELEASE=1`` at ``4063015`` in a clone that was
given a copy of MS15's engine and top build folders. The only flow change,
the lane trim of section 5, enters the top's repair on the routed
database, so MS16 starts there from MS15's routed top and repeats
everything after it, the engine's sign-off included.

The machine ran the engine's flow in 30 minutes and the top's flow to its
routed database in 50 minutes, against about 1 h 15 min and 1 h 30 min in
runs MS11 to MS14, at 8 threads.

2 Engine
========

The engine's routed database met timing before repair on its own
extraction, so the repair kept it::

   ECO before repair
   worst slack max 0.375
   worst slack min 0.015
   [INFO FLW-0985] eco_input is kept: 0 0 -0.0 antenna, slew and capacitance violations and worst negative slack in ns.

Its sign-off, with the bench of ``c351021``, passed every check but
``rtl`` (section 3)::

   FAIL  rtl          5 of 6 items passed, 1269 s
         fail registers: 18 of 6779 registers' next states differ from the RTL: g_path[1].u_filter.fi_q[0], ...
   SIGNOFF FAIL mspa_engine (not signed off): 27 passed; failed: rtl
   figures: ... cell_area_um2=8.9903e+05 ... power_mw=26.74 period_ns=8.51 setup_slack_ns=0.35034 hold_slack_ns=0.016028

The same engine was signed off again at ``2198a82`` with the bench of
D1 to D4 and the estimator tag test, beside the top's repair. Its mutant
draw then caught survivor 97 of the first run (the start clear of
``y1es_q``) and left survivors 20 and 107, within the bars. That run was
stopped in its ``drc`` check with the rest of MS15 (section 6), so the
engine's verdict on the full bench is MS16's.

3 Engine rtl check
==================

The check reads the ``fi_q`` and ``fq_q`` registers of the second antenna
path's filter as different from the RTL, on the synthesis netlist as on
the final one, and passes the first path's. Synthesis keeps 26 of the 40
coefficient bits ``h_q`` of each filter: three are 0 in every row of the
table and drop out, and the sign bits of taps 0 and 3, which are equal in
every row, share one flip-flop, whose instance is named ``h_q[3][8]`` and
whose output net ``h_q[0][4]``. The two paths' cones from ``x_q`` and
``h_q`` to ``fi_q`` and ``fq_q`` were proved identical with ABC's
``iprove``, and path 1's cone equals the filter arithmetic on every table
row and every sample nibble (4,194,304 vectors) and on 320,000 random
values of its 58 flip-flops. A ``keep`` attribute on the coefficient
registers, in the RTL or set in synthesis after the memory mapping, left
the same 26 flip-flops.

The check's verdict therefore differs between two identical cones, as it
differed between runs on one netlist in MS6 to MS8 on the same family of
bits. The item is listed as a ``tool:`` row, and the own check
``filter_cones`` (*Cavansite-MSPA own checks*, section 12) stands in for
it on these registers. It passes both paths on MS15's synthesis and final
netlists in 14 s and fails on a copy with one gate of path 1 changed.

4 Top: repair on the routed database
====================================

The top's global route read -2.01 ns at ``u_regport.access_rdata[12]``,
a register read through the count multiplexer across the die. The repair
took the routed top in three rounds, the third of which was kept:

.. table:: Top before repair and after each round of MS15 (repair's extraction)

   ========================== =========== ========= ========= =========
   Figure                     before      round 1   round 2   round 3
   ========================== =========== ========= ========= =========
   worst setup slack          -3.219 ns   -0.038 ns +0.044 ns +0.050 ns
   worst hold slack           -0.239 ns   +0.005 ns +0.025 ns +0.043 ns
   total negative setup slack -53.5 ns    -0.04 ns  0.00 ns   0.00 ns
   slew violations            178         0         2         0
   capacitance violations     73          0         0         0
   nets over an antenna rule  0           0         0         0
   ========================== =========== ========= ========= =========

The engine clock trim found the top's sinks at 3.341 ns (slow, extracted)
and the engines' registers 0.149 to 0.179 ns earlier, and put five
buffers between the engine taps and the pins. In round 1 the setup repair
ended at -0.687 ns on its own estimate, with ``makeBufferedNet failed``
(RSZ-0075) on ``u_regport.read_index[0]``, while the extraction after the
round's routing read -0.038 ns. The repair times the nets it changes on
global-route estimates, because ``repair_timing`` sets the parasitics
source to detailed routing on a routed design. A test on the engine's
routed database showed that setting the source to placement ahead of the
repair has no effect, so ``eco.tcl`` was left as it was.

5 Top sign-off of MS15
======================

The top's sign-off passed every check it finished but ``clocks``::

   PASS  crossings    9 of 9 items passed, 85 s
   PASS  bench        20 of 20 items passed, 326 s
   PASS  rtl          6 of 6 items passed, 405 s
   PASS  slack        36 of 36 items passed, 529 s
   FAIL  clocks       24 of 25 items passed, 560 s
         fail port_skew/func/slow_1p08V_125C/lane_clk1: 0.65395 ns (at most 0.6), u_lane_rx1.in_phase[2]$_DFF_P_/CLK at 1.24, mean 1.894; 4 of 8 port registers over

Its worst setup slack was +0.050 ns (functional mode, slow corner) and
its worst hold slack +0.043 ns (fast corner). ``crossings`` passed with the
new synchronizer of ``core_rst_n`` on the register clock and the cleared
first stages of the lane synchronizers.

Lane 1's FIFO registers arrived at 1.98 to 2.26 ns at the slow corner,
where the other lanes' came at 1.61 to 1.76 ns, and its rising capture
flops at 1.30 ns. Lane 1's FIFO had been placed over 300 µm in y, against
100 to 130 µm for the others, and the routed clock nets show it:

.. table:: Lane FIFO clock nets of MS15 at the slow corner

   ========================== ================== ==================
   Buffer                     lane 0             lane 1
   ========================== ================== ==================
   last trunk buffer          0.045 pF, 0.139 ns 0.248 pF, 0.194 ns
   first FIFO tree level      0.109 pF, 0.162 ns 0.329 pF, 0.332 ns
   second FIFO tree level     0.035 pF, 0.152 ns 0.058 pF, 0.330 ns
   ========================== ================== ==================

``top_lane_trim.tcl`` now joins the engine clock trim in the first round
of the top's repair. For each lane whose register mean lies more than
0.45 ns after its rising capture flops, it resizes the FIFO branch's
buffers to ``sg13g2_buf_16`` one at a time, each time the one that helps
most, and leaves the capture flops and the matched data chains alone. On
MS15's final top it resized five of lane 1's buffers and took the lane
from 0.679 to 0.450 ns, and it left lanes 0, 2 and 3 (0.303 to 0.328 ns).
The measure reads about 0.025 ns above sign-off's on the same layout.

MS15's top sign-off was stopped in ``drc``, ``lvs`` and ``mutants``, and
its own checks in ``scan_flush``, to free the machine for MS16 (section
6). Those results and its release run were not obtained.

6 State of the runs
===================

At 23:44 the machine was swapping with both runs' sign-off decks, MS16's
repair and MS15's own checks side by side (load 29 on 15 cores, 39 GB in
use), and everything of MS15 was stopped. The command that stopped MS15's
``make`` matched MS16's command line too and stopped it as well, while
MS16's repair session went on alone. MS16's engine sign-off was then
stopped, to be made again when ``make signoff`` is started anew after the
repair.

7 Engine sign-off of MS16
=========================

MS16's engine sign-off, with the bench of D1 to D4 and the estimator tag
test, passed every check but ``rtl``, which the pending list holds open::

   OPEN  rtl          5 of 6 items passed, 1841 s
   PASS  mutants      2 of 2 items passed, 2043 s
         note: survivor 20 (all): rtl/mspa_engine.sv:58: y_first_q[26] stuck at 1 in 'x[i] ^ y[i]', in the logic of og_hi
         note: survivor 107 (control): rtl/mspa_engine_regs.sv:186: u_regs.req_q stuck at 1 ...
   PASS  drc          3 of 3 items passed, 3844 s
   SIGNOFF OPEN mspa_engine (not signed off): 27 passed; open: rtl

It was started by hand with the command of the ``signoff-engine`` recipe,
after MS16's ``make`` had been stopped (section 6).

8 Top repair of MS16
====================

With the lane trim, the repair's first round read -0.005 ns of setup at
``u_delay_buffer3.bank_enable[1]`` (from ``u_xbar.return_select[14]``),
-0.004 ns of hold and one capacitance violation (0.3046 pF against 0.3 at
``g_engine_port[3].read_result[24]``). The second round read -0.008 ns
and one slew violation, and the third -0.134 ns, each round having routed
every signal net again.
The fourth and last round was kept, with no violation on the repair's
extraction::

   ECO after round 4
   worst slack max 0.080
   worst slack min 0.056
   [INFO FLW-0985] eco_round4 is kept: 0 0 -0.0 antenna, slew and capacitance violations and worst negative slack in ns.

The lane trim of the first round resized five of lane 1's FIFO branch
buffers and stopped at 0.480 ns by its own measure, above its 0.45 ns
target, because no further buffer gained 5 ps::

   [INFO FLW-0974] Lane 1: FIFO side 0.717 ns after the capture flops, 0.480 ns after 5 buffers resized to sg13g2_buf_16 (lane1_fifo_trunk4, lane1_fifo_level1_0, lane1_fifo_trunk2, lane1_fifo_trunk1, lane1_fifo_trunk3).

On the hand-off views of MS16 (slow corner, the hand-off SDC and SPEF),
lane 1's FIFO registers arrive at 1.66 to 1.91 ns, against 1.98 to
2.26 ns in MS15, and the rising capture flops at 1.30 ns as before.

After the repair, the two remaining commands of the recipe (the copy of
the kept round's SDC and ``do-6_report``) were run by hand in the clone,
and then ``make gds-top handoff`` and the rest of the ``signoff`` recipe
in its order, with the same settings.

9 Top sign-off of MS16
======================

Every check passed but ``levels``, which reads the engine's own run::

   PASS  crossings    9 of 9 items passed, 420 s
   PASS  rtl          6 of 6 items passed, 533 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        36 of 36 items passed, 679 s
   PASS  clocks       25 of 25 items passed, 742 s
   PASS  lvs          11 of 11 items passed, 1411 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 2331 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN mspa_top (not signed off): 28 passed; open: levels

``make handoff-check`` on MS16's hand-off passed the LEF, the GDS and all
six SDC files. Each SDC file, read alone on the hand-off netlist and SPEF,
gave the same clocks and the same slack at all 11,906 endpoints as the
session that wrote it (functional mode: +0.080 ns setup slow, +0.056 ns
hold fast; shift mode: +1.559 ns and +0.056 ns). The Liberty views failed
against flat timing on the eight arcs of ``scan_in[0]`` and ``scan_in[1]``
alone, up to 0.549 ns at the slow corner, the known difference of those
two ports (README, open list).

The own checks all passed::

   PASS four_state: 7 of 7 items passed
   PASS scan_flush: 24 of 24 items passed
   PASS flat_timing: 14 of 14 items passed
   PASS lane_timing: 16 of 16 items passed
   PASS partitions: 9 of 9 items passed
   PASS read_latency: 6 of 6 items passed
   PASS filter_cones: 2 of 2 items passed

Flat timing across both levels read +0.080 ns of setup at the slow corner
and +0.018 ns of hold at the fast one, and a ``core_clk`` skew of 0.797 ns
at the slow corner against 0.8 ns (insertion 3.008 to 3.805 ns).

10 Not run
==========

The engine's release run of MS16 ended ``SIGNOFF FAIL mspa_engine (not
signed off): 28 passed; failed: rtl``, since a release run reads no
pending row. The top's release run was started after the own checks and
had not ended when this record was written. ``doc/integration_tables.rst`` was generated
again from MS16 with ``make integration-tables RUN=MS16`` on the
non-release report. The stricter
antenna deck was not run on MS15's or MS16's GDS. No run of the mended
design was made from a clean checkout in one piece.

