.. ===========================================================================
.. make_signoff_ms7.rst -- closure run MS7 of both levels
.. ===========================================================================

Run MS7
=======

1 Run
=====

MS7 is ``make signoff RELEASE=1 NUM_CORES=8`` at ``a853157``, in one part,
from a fresh clone and an empty build folder, with sign-off on 4 jobs. It
holds the commits of MS6 and a third round of repair on the routed
database. It started at 08:57 and ended at 14:55.

Two things went wrong outside the design. The release runs that the
Makefile of ``a853157`` adds were refused at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so a release run of each level was started by hand in the same clone
(``signoff run ... --release -j 3 --out build/signoff_release/...``), the
engine's at 12:40 and the top's at 14:08 beside the top's own sign-off.
The Makefile now writes the record in each level's sign-off and applies
the release bars in a second run (``f27f368``). With both top runs in
their DRC at once, the machine ran out of memory, and the top's own
sign-off was killed after ``ir``, 1,249 s into its run. Its DRC, LVS,
``rtl``, ``mutants``, ``levels`` and ``record`` have no result from that
run. ``runs/signoff.csv`` was not written and still holds MS5's figures.

.. table:: Stage times of MS7 (flow's own logs)

   ============================== ============ ============
   Stage                          Engine       Top
   ============================== ============ ============
   synthesis to detailed place    7 min        10 min
   clock tree                     3 min        3 min
   global route                   6 min        28 min
   detailed route                 59 min       42 min
   report, fill                   4 min        5 min
   repair on the routed database  kept input   about 95 min
   report and GDS of the repair   4 min        6 min
   sign-off (4 jobs)              103 min      killed at 21 min
   ============================== ============ ============

The engine's detailed route took 59 minutes because its antenna repair
routed it again three times.

2 Engine
========

The engine is the same database as in MS6: the routed input had
+0.128 ns setup and +0.024 ns hold on the repair's extraction, and the
repair kept it. Its sign-off passed 27 checks, with setup +0.128 ns, hold
+0.011 ns (fast corner), DRC with 0 markers, LVS, grid, IR drop (0.07%)
and every electrical limit. Its last lines were::

   OPEN  rtl          5 of 6 items passed, 4867 s
         fail registers: 166 of 6749 registers' next states differ from the RTL: u_estimator.sgn_q[0], ...
   FAIL  drc          3 of 4 items passed, 6180 s
         fail pending/*: nothing fails under the pending row mspa_engine:drc: remove the row
   SIGNOFF FAIL mspa_engine (not signed off): 27 passed; failed: drc; open: rtl; ...

The drc failure is the stale pending row alone. The ``rtl`` failure does
not appear when ``rtl`` runs alone on the same database (run RT1, record
*Engine rtl check and register names*, section 5). The engine's release
run, started by hand at 12:40 on the same databases, proved every
register, and it failed only on the two pending rows of MS5 under which
nothing failed::

   FAIL  drc          3 of 4 items passed, 1865 s
         fail pending/*: nothing fails under the pending row mspa_engine:drc: remove the row
   FAIL  rtl          6 of 7 items passed, 1866 s
         fail pending/*: nothing fails under the pending row mspa_engine:rtl: remove the row
   SIGNOFF FAIL mspa_engine (not signed off): 27 passed; failed: rtl, drc; ...

Both engine rows are removed from ``signoff/pending``, so every check of
the engine has passed on MS7's databases in one full run or the other.
No single run has yet given ``SIGNOFF PASS``, and ``rtl`` reads the same
netlist differently from run to run.

.. table:: Engine sign-off, MS5 against MS7

   ============================ ============== ==============
   Item                         MS5            MS7
   ============================ ============== ==============
   setup slack, slow            +0.095 ns      +0.128 ns
   hold slack                   +0.025 ns      +0.011 ns
   clock arrival, skew (slow)   --             2.162, 0.279 ns
   utilization                  55.1%          55.1%
   power                        28.66 mW       28.66 mW
   DRC markers, LVS             1, clean       0, clean
   ``rtl`` registers            1,750 differ   166 differ in the
                                               full run, none alone
   ============================ ============== ==============

3 Top
=====

The repair ran all three rounds, and the third was kept with no
violation on its own extraction.

.. table:: Top, repair on the routed database (flow's extraction)

   ======================== ============ ============ ============ ============
   Item                     Before       Round 1      Round 2      Round 3
   ======================== ============ ============ ============ ============
   worst setup slack        -3.426 ns    -0.172 ns    +0.132 ns    +0.090 ns
   setup TNS                -50.788 ns   -0.308 ns    0.000 ns     0.000 ns
   worst hold slack         -0.281 ns    -0.201 ns    -0.086 ns    +0.046 ns
   slew violations          230          2            0            0
   capacitance violations   88           5            1            0
   nets split               --           149          13           3
   nets routed again        --           951          55           15
   ======================== ============ ============ ============ ============

The top's sign-off passed 19 checks before it was killed, among them
``equiv``, ``structure``, ``crossings``, ``bench`` (20 of 20), ``gatesim``
(24 of 24), ``grid``, ``power``, ``ir``, ``parasitics``, ``corners`` and
``routing``. ``electrical`` failed only on MS5's stale pending row, so the
split of nets within the margin left no slew or capacitance pin over its
limit. Three checks found real misses::

   FAIL  clocks       22 of 25 items passed, 1028 s
         fail port_skew/func/slow_1p08V_125C/lane_clk1: 0.72771 ns (at most 0.6), u_lane_rx1.in_phase[0]$_DFF_P_/CLK at 1.288, mean 2.015; 8 of 8 port registers over
         fail slew/func/typ_1p20V_25C: 178.03 ps (at most 150), u_delay_buffer3.write_enable$_SDFF_PN0_/CLK; 1 of 3689 pins over
   FAIL  slack        35 of 36 items passed, 1031 s
         fail output_hold/shift/fast_1p32V_m40C: -0.004738 ns (at least 0), u_regport.reg_rdata[15]$_DFFE_PP_/Q to reg_rdata[15]; 1 of 109 endpoints miss, by 0.004738 ns in all

Lane 1's capture flops are clocked at 1.288 ns, 0.728 ns ahead of the mean
of all ``lane_clk1`` registers, where MS5 had every lane within the limit.
``lane_timing`` passes lane 1 (insertion 1.288 to 1.323 ns, matching
0.225 ns), so the miss lies in the late registers behind the lane FIFO,
which were not traced. The slew pin is one write-enable register of a
delay buffer at the typical corner only. The shift-mode output hold at
``reg_rdata[15]`` misses by 4.7 ps.

The top's results from the release run are in section 5.

4 Own checks
============

Five of the six own checks pass. ``flat_timing`` passes for the first
time, with slow skew 0.780 ns (2.856 to 3.636 ns) against 0.8 and
insertion 3.636 ns, fast skew 0.436 ns, slow setup +0.089 ns and fast
hold +0.040 ns. ``partitions`` fails on the engine's utilization, 55.1%
against 50% to 54%. ``scan_flush`` (24 of 24), ``four_state``,
``lane_timing`` (16 of 16) and ``read_latency`` (6 cycles) pass.

.. table:: Flat core_clk timing, MS5 against MS7

   ======================== ===================== =====================
   Item                     MS5                   MS7
   ======================== ===================== =====================
   slow insertion           3.952 ns              3.636 ns
   slow skew                1.052 ns              0.780 ns
   top registers, slow      2.979 to 3.952 ns     2.920 to 3.636 ns
   engine registers, slow   2.900 to 3.281 ns     2.856 to 3.322 ns
   fast skew                0.628 ns              0.436 ns
   ======================== ===================== =====================

The tree scripts are the same as in MS5, so the better figure follows
from the routed trunk and not from a change of design. Runs TR1 and TR2
(*Top core_clk trunk at global route*) show how far the router's path
for the trunk moves the skew, so 0.780 ns holds no margin that a later
route can rely on.

5 Release runs
==============

The engine's release run is described in section 2. The top's release run
(from 14:08) ended ``SIGNOFF FAIL`` with 24 checks passed, among them
``rtl``, ``gatesim``, ``mutants`` and ``record``. It failed ``clocks``,
``slack`` and ``electrical`` as the top's own run did, ``lvs`` only on the
engine's own verdict, ``levels``, and ``drc`` with::

   fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1971.04, 34

6 Not checked
=============

The hand-off check (``make handoff-check``) was not run on MS7's views.
``runs/signoff.csv`` was not rewritten. The top's own sign-off has no DRC,
LVS, ``rtl``, ``mutants``, ``levels`` or ``record`` result, for the
reason in section 1.
