.. ===========================================================================
.. make_signoff_ms9.rst -- closure run MS9 of both levels
.. ===========================================================================

Run MS9
=======

1 Run
=====

MS9 is ``make signoff RELEASE=1 NUM_CORES=8 SIGNOFF_JOBS=6`` at
``212ceb2``, started at 02:43 in a fresh clone with an empty build folder,
on a machine that had just been replaced. Its one change over MS8 is in
the repair on the routed database (``212ceb2``). Antenna diodes are placed
20% under the rule's ratio, up to five passes run, the count is checked
again after the last pass, and a round with an antenna violation loses
against one without.

The engine's sign-off proved every register in ``rtl`` (778 s), the check
that had failed in every full run since MS6, so its ``tool:`` row in the
pending list no longer held. Sign-off reads the pending list when it
starts, and a row under which nothing fails ends the run with a failure.
The pending rows that MS9 had made stale were therefore removed on main
(``1a78092`` for the engine's ``rtl`` and the top's ``levels``,
``e0fd878`` for the top's ``antenna``), and the clone was moved to each
by a fast-forward while the flow was running. Both commits change
``signoff/pending`` and files that no stage of the flow reads, so the
databases are those of ``212ceb2``. The engine's first sign-off was
stopped at 04:19 in its DRC, and the engine's sign-off and release run
were started again by hand with the Makefile's own commands at
``1a78092``. The top's sign-off started at 05:28 from the make, at
``e0fd878``.

.. table:: Stage times of MS9 (flow's own logs and file times)

   ============================== ============ ============
   Stage                          Engine       Top
   ============================== ============ ============
   synthesis to detailed place    5 min        7 min
   clock tree                     1.5 min      1.7 min
   global route                   3 min        21 min
   detailed route                 27 min       21.5 min
   report, fill                   3 min        5 min
   repair on the routed database  kept input   57 min, 2 rounds
   report, GDS, views             4 min        8 min
   sign-off (6 jobs)              66 min       see section 4
   ============================== ============ ============

The engine's flow took 44 minutes and the top's, from the engine's views
to its own, 2 hours 1 minute.

2 Engine
========

The engine's repair kept its routed input (+0.128 ns setup, +0.024 ns
hold on the repair's extraction, no violation). Its sign-off at
``1a78092`` ended::

   PASS  rtl          6 of 6 items passed, 943 s
   PASS  drc          3 of 3 items passed, 3945 s
   SIGNOFF PASS mspa_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

This is the engine's first SIGNOFF PASS. Setup is +0.128 ns and hold
+0.011 ns, and DRC, LVS, grid, IR drop, the electrical limits and the
die-area goal pass. ``lock`` is not applicable because the clone has no
copy of the locked limits beside it. The first sign-off, stopped in its
DRC, had passed every other check, ``rtl`` in 778 s. The run wrote the
engine's figures to ``runs/signoff.csv`` (``--record``).

``rtl`` passed twice in MS9 and failed in run K2 on the same machine an
hour later, at 3 jobs beside MS9, where the first reading of the RTL took
longer (record *Engine clock tree*, section 5). The fault of the check is
therefore not mended, and the verdict still depends on the machine's
load.

3 Top: repair on the routed database
====================================

The repair kept its second round. The antenna passes left no net over the
rule in either round::

   [INFO FLW-0987] Round 1: 0 nets break an antenna rule after 2 repair passes.
   [INFO FLW-0987] Round 2: 0 nets break an antenna rule after 2 repair passes.
   [INFO FLW-0985] eco_round2 is kept: 0 0 -0.0 antenna, slew and capacitance violations and worst negative slack in ns.

.. table:: Top before and after the repair on the routed database

   ============================= =========== =========== ===========
   Figure (repair's extraction)  MS8 kept    MS9 before  MS9 kept
   ============================= =========== =========== ===========
   worst setup slack             +0.133 ns   -2.438 ns   +0.149 ns
   worst hold slack              +0.043 ns   -0.124 ns   +0.048 ns
   slew violations               0           193         0
   capacitance violations        0           77          0
   antenna nets                  not counted 0           0
   ============================= =========== =========== ===========

Round 1 ended at +0.108 ns setup, -0.012 ns hold and 3 slew violations.

4 Top: sign-off
===============

The top's sign-off ran from 05:28 to 06:10 at ``e0fd878`` and ended::

   PASS  antenna      1 of 1 items passed, 249 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  clocks       25 of 25 items passed, 677 s
   PASS  rtl          6 of 6 items passed, 1278 s
   PASS  lvs          11 of 11 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 2390 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mspa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

This is the top's first SIGNOFF PASS, and with the engine's run at
``1a78092`` the first in which both levels pass. Its main figures are
listed below beside MS8's.

.. table:: Top sign-off figures, MS8 against MS9

   ======================================= ================ ================
   Item                                    MS8              MS9
   ======================================= ================ ================
   setup slack, functional, slow           +0.133 ns        +0.204 ns
                                                            (``beam0_q[1]``)
   hold slack, worst of modes and corners  +0.055 ns        +0.048 ns
   port skew, ``core_clk``, slow           not read         0.195 ns
   port skew, lanes 0 to 3, slow           0.288, 0.355,    0.286, 0.342,
                                           0.264, 0.308 ns  0.268, 0.328 ns
   clock-pin slew, typical                 65.5 ps          65.5 ps
   antenna nets                            1                0
   DRC markers, LVS                        0, clean         0, clean
   IR drop                                 within limit     0.14%
   ======================================= ================ ================

The antenna check reads the technology LEF's rules, and the engine's
abstract has no antenna values, so the nets into the engines were not
judged by it (its note says so). The flow puts a diode beside each engine
input (1,834 in MS9). A stricter copy of the kit's antenna deck, which
does not count a diode that only a higher metal joins, was run on the
top's GDS afterwards (section 6).

5 Own checks
============

The make's own checks ran at ``e0fd878`` on MS9's sign-off outputs::

   PASS four_state: 7 of 7 items passed
   PASS scan_flush: 24 of 24 items passed
   PASS flat_timing: 14 of 14 items passed
   PASS lane_timing: 16 of 16 items passed
   FAIL partitions: 8 of 9 items passed (log build/own/logs/partitions.log)
        FAIL partitions engine utilization: 55.1% of the core (977,694 um2 of cells and macros, 224825 fillers left out), band 50% to 54%
   PASS read_latency: 6 of 6 items passed

.. table:: Own check figures, MS8 against MS9

   ======================================= ================ ================
   Item                                    MS8              MS9
   ======================================= ================ ================
   flat ``core_clk`` insertion, skew, slow not recorded     3.568, 0.616 ns
   flat ``core_clk`` insertion, skew, fast not recorded     1.685, 0.352 ns
   lane insertion, slow                    not recorded     1.213 to 1.386 ns
   lane clock to data, slow and fast       not recorded     0.332, 0.127 ns
   read latency                            6 cycles         6 cycles
   engine utilization                      55.1%            55.1%
   ======================================= ================ ================

The engine's utilization is the only miss of the run. Its third attempt,
run K2, is recorded in *Engine clock tree*, section 5.

6 Hand-off views and antennas at the engine inputs
==================================================

MS9's ``make handoff`` ran at ``212ceb2`` and copied the flow's final
netlists. The netlists were written again from MS9's final databases by
the recipe of ``305344c`` (``flow/scripts/handoff_netlist.tcl``) into a
copy of the hand-off folder, which kept 2,146 antenna diodes at the top
and 57 in the engine, and ``scripts/handoff_check.py`` ran on that copy at
2 threads::

   PASS handoff lef: mspa_top class BLOCK, 2904.96 x 4498.20 um, 195 signal pins, ...
   FAIL handoff slow lib: ... worst +0.563 ns at scan_in[0] hold_rising (tolerance 0.05 ns); 8 problems, ...
   FAIL handoff typ lib: ... worst +0.410 ns at scan_in[0] hold_rising (tolerance 0.05 ns); 4 problems, ...
   FAIL handoff fast lib: ... worst +0.280 ns at scan_in[0] hold_rising (tolerance 0.05 ns); 4 problems, ...
   PASS handoff gds: top mspa_top, 276 cells, mspa_engine and both SRAMs with geometry, 38 layers, 2904.96 x 4498.20 um

Every problem lies on ``scan_in[0]`` or ``scan_in[1]``, the two chains
that enter engine 0. The chains into engines 1 to 3 agree within
0.018 ns, and ``scan_out`` within 0.013 ns, where MS7's ``scan_out[3]``
was 1.466 ns apart. The flat sessions found no driver partly without
parasitics (1,643 outputs that drive no net are left out).

Sign-off's ``antenna`` check reads the technology LEF's rules and notes
that it does not judge the inputs of ``mspa_engine``, whose abstract has
no antenna values. A copy of the kit's antenna deck that does not count a
diode which only a higher metal joins (``signoff help closing``, IHP)
ran on MS9's top GDS in KLayout from 06:10 to 06:51. It marked three gate
groups, with cumulative ratios of 200.05, 212.93 and 219.87 against 200,
two of them in the crossbar band (x = 1088 and 1182 µm) and one just
inside the west edge of engine 2 (x = 1200.6 µm). All three are under the
ratio of 220 that the same note allows to stand, and none was repaired.

7 Release runs
==============

Each level's release run (``signoff run ... --release -j 6``) ran on the
same databases after its own sign-off, in ``build/signoff_release``, and
compared its figures with those that the sign-off had just written to
``runs/signoff.csv``::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mspa_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mspa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The engine's release ran from 05:25 to 05:41 and the top's from 06:23 to
07:10. The make then ended with the own checks' failure
(``make: *** [Makefile:430: signoff] Error 1``), as the target does when
any check fails.

8 Not checked
=============

``lock`` is not applicable in the run's clone, which has no copy of the
locked limits beside it. ``signoff lock`` passed in the project's own
checkout after the run. The engine's first sign-off was stopped in its
DRC, so the engine's verdicts come from the runs started by hand at
``1a78092``. The top was not built on the engine of run K2. The hand-off
folder that the make wrote was not checked; the check ran on the copy
described in section 6.
