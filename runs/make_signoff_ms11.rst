.. ===========================================================================
.. make_signoff_ms11.rst -- closure run MS11 of both levels
.. ===========================================================================

Run MS11
========

1 Run
=====

MS11 is ``make signoff RELEASE=1 NUM_CORES=8 SIGNOFF_JOBS=6`` at
``8afba98``, started at 14:35 in a fresh clone with an empty build folder,
on a machine that had just been replaced. Its flow is that of ``417a4cc``,
which takes run K2's engine clock tree (``sg13g2_buf_8`` below a
``sg13g2_buf_16`` root) into the flow and allows a fourth repair round on
the routed database. The two later commits change documents only.

Run IS1 (*Engine input transition limit*) and a bench run on the branch
``reset_fix`` ran beside MS11 from 16:07, after the engine's ``rtl`` check
had passed, at 4 and 2 threads.

2 Run MS10
==========

MS10 was the same command at ``417a4cc``, started at 09:27 on the
previous machine. Its engine repair kept its routed input (+0.027 ns
setup, +0.010 ns hold on the repair's extraction, no violation), and the
engine's sign-off and release run ended ``SIGNOFF PASS mspa_engine: 28
passed`` and ``29 passed``. The top had written its timing views and the
own checks were running when the machine was replaced. No top result of
MS10 was read, and none is used here.

3 Stage times
=============

The stage times below are read from the flow's log files. The machine ran
IS1 and the bench run of ``reset_fix`` beside the top from 16:07 to 17:38,
so the top's global and detailed route and the engine's DRC ran under a
load of up to 15.

.. table:: Stage times of MS11 (file times of the flow's logs)

   ============================== ============ ============
   Stage                          Engine       Top
   ============================== ============ ============
   synthesis to detailed place    10 min       11 min
   clock tree                     3 min        2 min
   global route                   6 min        31 min
   detailed route                 44 min       45 min
   report, fill                   4 min        6 min
   repair on the routed database  kept input   1 h 43 min, 2 rounds
   report, GDS, views             7 min        9 min
   sign-off (6 jobs)              2 h 6 min    56 min
   ============================== ============ ============

4 Engine
========

The engine's repair kept its routed input::

   [INFO FLW-0985] eco_input is kept: 0 0 -0.0 antenna, slew and capacitance violations and worst negative slack in ns.

Its sign-off at ``8afba98`` ended::

   PASS  rtl          6 of 6 items passed, 989 s
   PASS  drc          3 of 3 items passed, 6783 s
   SIGNOFF PASS mspa_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and its release run ``SIGNOFF PASS mspa_engine: 29 passed``. The tree of
``sg13g2_buf_8`` cells takes the engine's design area from 977,694 to
949,826 µm², as run K2 derived on MS9's placement.

.. table:: Engine sign-off figures, MS9 against MS11

   ======================================= ================ ================
   Item                                    MS9              MS11
   ======================================= ================ ================
   setup slack, slow                       +0.128 ns        +0.027 ns
   hold slack, worst corner                +0.011 ns        +0.010 ns
   cell area without macros                928,205 µm²      900,338 µm²
   wire length                             2,152,459 µm     2,133,508 µm
   clock skew, port skew                   not read         0.359, 0.123 ns
   IR drop                                 0.07%            0.06% (0.72 mV)
   power on the workload                   28.7 mW          26.7 mW
   ======================================= ================ ================

5 Top: repair on the routed database
====================================

The repair kept its second round, with no net over an antenna rule::

   [INFO FLW-0987] Round 1: 0 nets break an antenna rule after 3 repair passes.
   [INFO FLW-0987] Round 2: 0 nets break an antenna rule after 2 repair passes.
   [INFO FLW-0985] eco_round2 is kept: 0 0 -0.0 antenna, slew and capacitance violations and worst negative slack in ns.

.. table:: Top before and after the repair on the routed database

   ============================= =========== =========== ===========
   Figure (repair's extraction)  MS9 kept    MS11 before MS11 kept
   ============================= =========== =========== ===========
   worst setup slack             +0.149 ns   -2.686 ns   +0.068 ns
   worst hold slack              +0.048 ns   -0.126 ns   +0.061 ns
   slew violations               0           199         0
   capacitance violations        0           85          0
   ============================= =========== =========== ===========

Round 1 ended at -0.071 ns setup and -0.018 ns hold.

6 Top: sign-off
===============

The top's sign-off ran from 19:16 to 20:12 and ended::

   PASS  slack        36 of 36 items passed, 814 s
   PASS  clocks       25 of 25 items passed, 1092 s
   PASS  rtl          6 of 6 items passed, 2224 s
   PASS  lvs          11 of 11 items passed, 2336 s
   PASS  mutants      2 of 2 items passed, 2374 s
   PASS  drc          3 of 3 items passed, 3499 s
   SIGNOFF PASS mspa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. table:: Top sign-off figures, MS9 against MS11

   ======================================= ================ ================
   Item                                    MS9              MS11
   ======================================= ================ ================
   setup slack, functional, slow           +0.204 ns        +0.014 ns
                                           (``beam0_q[1]``) (``beam0_q[1]``)
   setup slack, register to register       not read         +0.068 ns
   hold slack, worst of modes and corners  +0.048 ns        +0.049 ns
                                                            (``epoch``)
   port skew, ``core_clk``, slow           0.195 ns         0.215 ns
   port skew, lanes 0 to 3, slow           0.286, 0.342,    0.297, 0.432,
                                           0.268, 0.328 ns  0.253, 0.313 ns
   clock-pin slew, typical                 65.5 ps          62.8 ps
   DRC markers, LVS                        0, clean         0, clean
   IR drop                                 0.14%            0.15% (1.78 mV)
   power on the workload                   158.6 mW         150.9 mW
   ======================================= ================ ================

7 Own checks
============

The make's own checks ran on MS11's sign-off outputs::

   PASS four_state: 7 of 7 items passed
   PASS scan_flush: 24 of 24 items passed
   FAIL flat_timing: 12 of 14 items passed (log build/own/logs/flat_timing.log)
        FAIL flat_timing slow setup: worst -0.129 ns, total -0.159 ns
        FAIL flat_timing fast hold: worst -0.011 ns
   PASS lane_timing: 16 of 16 items passed
   PASS partitions: 9 of 9 items passed
   PASS read_latency: 6 of 6 items passed

``partitions`` passes for the first time since the band was set to 50%
to 54%::

   PASS partitions engine utilization: 53.5% of the core (949,826 um2 of cells and macros, 232735 fillers left out), band 50% to 54%

``flat_timing`` fails on two paths that sign-off passes on the engine's
views. Both are top paths between a port and a top register, and both
ports are timed against the mean ``core_clk`` arrival that the SDC takes
from the tree (``at_mean_arrival``).

.. table:: The two flat misses against sign-off

   ===================== ============================== =========== ===========
   Check                 Path                           Sign-off    Flat
   ===================== ============================== =========== ===========
   setup, slow           ``u_beam_out0.read_select[4]``  +0.014 ns   -0.129 ns
                         to ``beam0_q[1]``
   hold, fast            ``epoch`` to                   +0.049 ns   -0.011 ns
                         ``u_epoch.epoch_sample``
   ===================== ============================== =========== ===========

Both sessions time the same data path (7.933 ns at the slow corner from
the same launch register). The difference lies in the reference pin that
``at_mean_arrival`` picks for the port delays. Sign-off sees the engines
as views, so its sinks are the top's registers and the engines' clock
pins, and its effective SDC names ``u_epoch.epoch_count[25]`` as the
reference::

   set_output_delay 3.800000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_epoch.epoch_count[25]$_SDFFE_PN0P_/CLK}] [get_ports {beam0_q[1]}]

The flat session sees 3,233 top and 26,868 engine sinks, whose mean is
set by the engines' registers, and picked ``u_engine2/ec_q[1][10]`` at
3.354 ns, 0.143 ns earlier. At the fast corner sign-off's reference for
``epoch`` is ``u_packer3.word_count[13]``, and the flat session's arrives
at 1.354 ns. An earlier reference takes the same amount
from the output's setup and the input's hold. The engines' tree of
``417a4cc`` moved their registers (2.948 to 3.393 ns slow in MS11), and
with them the flat mean. The path to ``beam0_q[1]`` also carries two hold
delay cells (``hold10240``, ``hold10241``, 1.36 ns together), which the
output's minimum delay of 0 asked for, so it has little room in either
direction.

Either the port budgets must take one reference in both sessions, or
the top's tree must bring the engines' mean to that of the top's port
registers. Neither was done in this session, and both misses stay in the
pending list.

Other figures of the flat sessions, all within their limits:

.. table:: Own check figures, MS9 against MS11

   ======================================= ================ ================
   Item                                    MS9              MS11
   ======================================= ================ ================
   flat ``core_clk`` insertion, skew, slow 3.568, 0.616 ns  3.661, 0.713 ns
   flat ``core_clk`` insertion, skew, fast 1.685, 0.352 ns  1.686, 0.372 ns
   lane insertion, slow                    1.213 to 1.386   1.216 to 1.320 ns
   lane clock to data, slow and fast       0.332, 0.127 ns  0.326, 0.125 ns
   read latency                            6 cycles         6 cycles
   engine utilization                      55.1%            53.5%
   ======================================= ================ ================

8 Release runs
==============

The engine's release run passed on the same databases after its
sign-off::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mspa_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's release run followed the own checks and ended at 21:30::

   PASS  drc          3 of 3 items passed, 3663 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mspa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The make then ended with the own checks' failure
(``make: *** [Makefile:433: signoff] Error 1``), as the target does when
any check fails. No release is declared on MS11, since ``flat_timing`` fails.

9 Not checked
=============

``lock`` is not applicable in the run's clone, which has no copy of the
locked limits beside it. ``make handoff-check`` was not run on MS11's
hand-off folder, and the strict antenna deck was not run on MS11's GDS,
so the figures of the integration notes remain those of MS9.
