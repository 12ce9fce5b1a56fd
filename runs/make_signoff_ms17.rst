.. ===========================================================================
.. make_signoff_ms17.rst -- run MS17 of both levels
.. ===========================================================================

Run MS17
========

1 Run
=====

MS17 lays out the diodes beside the gates that outside metal can charge
(``block_diodes.tcl``, *Cavansite-MSPA physical design*, section 5.3) at both
levels, from an empty build folder, at ``NUM_CORES=10`` and
``SIGNOFF_JOBS=5``. It began with ``make gds-engine abstract-engine`` in a
clone at ``9e62d43`` and was pulled to ``a56266b`` and ``daebe3b`` before the
engine's global route, and to ``d8009be`` during its detailed route. The
engine's flow therefore ran on the flow inputs of ``d8009be``, and so did
the top's, which ``make signoff`` started at ``d8009be``.

The engine's repair stamp had been written at the start of the first
``make``, before the pull to ``daebe3b`` changed ``block_diodes.tcl``, which
is an input of the repair. ``make signoff`` therefore started the engine's
repair again, although the repair had already run on that file. It was
stopped in its first round, before it wrote a file, and the engine's
results from the repair on were touched in the order of their rules, so
that ``make`` reran nothing (``make gds-engine abstract-engine`` then did
nothing). ``make signoff`` was then started again and ran from the top's
floorplan on.

2 Engine
========

In the global-route step the diode script put 382 diodes beside gates on
the engine's port nets and 43 at the model table's inputs. The table's
other 110 inputs are driven by tie cells and its clock is a clock source
net, so they got none::

   [INFO FLW-0980] Diodes added: 382 at port gates, 43 at SRAM inputs, 0 at engine pins.

The repair on the routed database ran one round. Its hold repair put new
gates on 102 port nets, which got diodes in the same round::

   ECO before repair
   worst slack max 0.437
   worst slack min -0.003
   [INFO FLW-0980] Diodes added: 102 at port gates, 1 at SRAM inputs, 0 at engine pins.
   ECO after round 1
   worst slack max 0.355
   worst slack min 0.049

The engine's sign-off passed every check but ``rtl``, which stays a
``tool:`` row (``signoff/pending``) with the same 18 registers of
``g_path[1].u_filter`` as in MS15 and MS16::

   OPEN  rtl          5 of 6 items passed, 1850 s
         fail registers: 18 of 6779 registers' next states differ from the RTL: g_path[1].u_filter.fi_q[0], ...
   PASS  mutants      2 of 2 items passed, 2101 s
   PASS  drc          3 of 3 items passed, 4181 s
   SIGNOFF OPEN mspa_engine (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.3238 hold_slack_ns=0.048789 ...

The engine draw's survivors 20 and 107 are those of MS16.

The strict antenna check (*Cavansite-MSPA own checks*, section 13) ran on
the engine's GDS alone, at 2 threads, in 12.9 minutes. Two gates of one
net lie at 200.12 on Metal4, which may stand::

   NOTE mspa_engine: gate in mspa_engine at polygon: (1168.97,376.28;...), Ant.b_Metal4 200.12 against 200, worst 200.12
   NOTE mspa_engine: gate in mspa_engine at polygon: (1169.23,374.81;...), Ant.b_Metal4 200.12 against 200, worst 200.12
   mspa_engine: 2 gates over the cumulative metal rule, 0 other markers
   strict_antenna: 1 of 1 items passed

3 Top: diodes and repair on the routed database
===============================================

In the top's global-route step the script put 80 diodes beside gates on the
top's own port nets, 608 at the inputs of the eight delay-buffer SRAMs and
1,785 at the engine pins::

   [INFO FLW-0980] Diodes added: 80 at port gates, 608 at SRAM inputs, 1785 at engine pins.

The repair on the routed database ran four rounds and kept the fourth. Each
round put diodes beside its new gates on engine nets (79, 41, 42 and 41,
and 3 at SRAM inputs in round 1).

.. table:: Top before repair and after each round of MS17 (repair's extraction)

   ========================== =========== ========= ========= ========= =========
   Figure                     before      round 1   round 2   round 3   round 4
   ========================== =========== ========= ========= ========= =========
   worst setup slack          -2.505 ns   -0.072 ns -0.071 ns +0.011 ns +0.102 ns
   worst hold slack           -0.294 ns   -0.079 ns -0.296 ns +0.014 ns +0.051 ns
   total negative setup slack -56.5 ns    -0.07 ns  -0.07 ns  0.00 ns   0.00 ns
   slew violations            130         92        0         0         0
   capacitance violations     63          22        0         1         0
   nets over an antenna rule  0           0         0         0         0
   ========================== =========== ========= ========= ========= =========

4 Strict antenna deck
=====================

The own check ``strict_antenna`` ran on each final GDS in a run of its own
(``python3 scripts/strict_antenna.py --gds TOP GDS``), the engine's at 2
threads in 12.9 minutes and the top's at 4 threads in 55.4 minutes, both at
the lowest priority beside the flow. The four engine-input nets that the
strict deck marked on the GDS of ``67f1f5e`` (ratios of 312 to 1,964 on
Metal3 and Metal4) and every other net into an engine are now under the
rule. The only gates over 200 in either GDS are two gates of one net inside
the engine::

   NOTE mspa_top: gate in mspa_engine at polygon: (1169.23,374.81;...), Ant.b_Metal4 200.12 against 200, worst 200.12
   NOTE mspa_top: gate in mspa_engine at polygon: (1168.97,376.28;...), Ant.b_Metal4 200.12 against 200, worst 200.12
   mspa_top: 2 gates over the cumulative metal rule, 0 other markers
   strict_antenna: 1 of 1 items passed

The report gives each marker once, in the engine cell's own coordinates,
for all four placements. That net was not traced to its cells and stays
under the 220 that may stand.

.. table:: Strict antenna deck, gates over the rule

   =================== ============================ ===========================
   GDS                 Before (``67f1f5e``)         MS17 (``d8009be``)
   =================== ============================ ===========================
   top, engine inputs  4 nets, 312 to 1,964         none
   engine, inside      not read                     2 gates of one net, 200.12
   =================== ============================ ===========================

The figures before come from the deck's report on the GDS of ``67f1f5e``,
which this project did not run.

5 Top sign-off
==============

The top's sign-off passed every check but ``record`` and ``levels``::

   PASS  slack        36 of 36 items passed, 893 s
   PASS  clocks       25 of 25 items passed, 948 s
   PASS  lvs          11 of 11 items passed, 1748 s
   PASS  mutants      2 of 2 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 3282 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
         fail excepted_endpoints: 408, recorded as 396 (within 0.02)
   SIGNOFF FAIL mspa_top (not signed off): 28 passed; failed: record; open: levels; not applicable: lock, frozen, rebuilt, faults
   figures: ... setup_slack_ns=0.06989 hold_slack_ns=0.050626 timed_endpoints=19236 exceptions=16 excepted_endpoints=408 ...

``levels`` follows the engine's ``rtl`` row. ``record`` compares with
``runs/signoff.csv``, which MS16's recording run wrote, and MS17 has 12
more endpoints under the top's timing exceptions. Which endpoints they are
was not traced, and no recording run of MS17 was made. The line of the
``levels`` row names MS15 and MS16, because the clone's pending list was
that of ``d8009be``.

6 Own checks
============

``make signoff`` runs the own checks after the top's sign-off. When this
record was last written every check but the last, ``strict_antenna``,
had ended::

   PASS four_state: 7 of 7 items passed
   PASS scan_flush: 24 of 24 items passed
   FAIL flat_timing: 13 of 14 items passed (log build/own/logs/flat_timing.log)
   PASS lane_timing: 16 of 16 items passed
   PASS partitions: 9 of 9 items passed
   PASS read_latency: 6 of 6 items passed
   PASS filter_cones: 2 of 2 items passed

``flat_timing`` fails on the slow corner's ``core_clk`` skew alone::

   FAIL flat_timing slow skew: 0.883 ns from 3.004 to 3.887 ns (limit 0.8 ns); top 3.004 to 3.887 ns, engines 3.199 to 3.633 ns
   PASS flat_timing slow setup: worst 0.102 ns, total 0.000 ns
   PASS flat_timing slow hold: worst 0.148 ns
   PASS flat_timing fast hold: worst 0.050 ns

The latest sink is ``u_delay_buffer3.bank_enable[1]`` at 3.887 ns, against
3.805 ns for the latest sink of MS16, whose skew was 0.797 ns. The
repair's fourth round routed every net again, the clock nets included, and
the tree was not traced further in this run.

7 Not run
=========

``strict_antenna`` inside ``make signoff`` had not ended, so ``make
signoff``'s own exit status is not known. Its standalone runs on the same
GDS files are those of section 4. The hand-off check,
the integration tables and the release runs were not run on MS17.
