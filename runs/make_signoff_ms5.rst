.. ===========================================================================
.. make_signoff_ms5.rst -- closure run MS5 of both levels
.. ===========================================================================

Run MS5
=======

1 Run
=====

MS5 is ``make signoff`` with the fixes that followed MS4: the nets of the
clock scripts named apart from their cells, supplies on the held lane
cells, branch buffers below the top's taps, the model table's enable from
``t_v_q[0]``, the lane delay split around the clock mux, the split of far
loads and the 0.05 ns hold margin in the repair on the routed database. It
ran on 8 threads, with sign-off on 4 jobs, from a fresh clone and an empty
build folder, in two parts in the same folder.

.. table:: Parts of MS5

   ========= ============ =========================================================
   Part      Commit       Work
   ========= ============ =========================================================
   1         ``5c07e3f``  engine from synthesis to GDS and views (03:21 to 04:43),
                          top from synthesis to global route; stopped
   2         ``f29798b``  ``make signoff`` again: the engine's repair stage,
                          report, GDS and views, the top from its floorplan to
                          GDS, views and hand-off, sign-off of both levels and
                          the own checks (04:51 to 07:42)
   ========= ============ =========================================================

Between the parts only ``eco.tcl`` changed. The stamps left the engine as
built in part 1 up to its routed database, and the top was built again
from its floorplan because the engine's views were new.

Part 1 was stopped because the repair on the routed database made the
engine worse. Its routed input had no violation, but the hold margin
started two rounds, each of which routes every signal net again:

.. code-block:: text

   ECO before repair        worst slack max 0.095   worst slack min 0.010
   ECO after round 1        worst slack max -0.094  worst slack min 0.034
   ECO after round 2        worst slack max -0.215  worst slack min 0.045

In round 2 the legalizer moved a resized cell by 59.9 µm. From ``f29798b``
the rounds run only where the input has a violation, and the best round
is kept:

.. code-block:: text

   [INFO FLW-0985] eco_input is kept: 0 -0.0 slew and capacitance violations and worst negative slack in ns.

2 Engine
========

Sign-off of the engine (``SIGNOFF FAIL``, 25 checks passed) met setup and
hold, LVS, grid, IR drop and every electrical limit. It failed on one
``M2.b`` marker, on the die-area pending row of MS4, which had nothing left
under it, and on ``record``, whose power figure had moved from MS4's
31.37 mW to 28.66 mW. ``rtl`` now proves the model table's ``A_MEN``
(154 of 154 macro inputs), but still reads 1,750 of 6,668 registers as
different. The same points come from the synthesis netlist alone (run
RN1), so their cause lies in synthesis (*Engine rtl check and register
names*).

.. table:: Engine sign-off, MS4 against MS5

   ============================ ============== ==============
   Item                         MS4            MS5
   ============================ ============== ==============
   setup slack, slow            +0.109 ns      +0.095 ns
   hold slack                   +0.032 ns      +0.025 ns
   utilization (own check)      55.4%          55.1%
   power                        31.37 mW       28.66 mW
   DRC markers, LVS             0, clean       1, clean
   ``rtl`` registers            1,749 differ   1,750 differ
   ``rtl`` macro inputs         ``A_MEN``      154 of 154
   die area                     1,798,470 µm²  1,797,943 µm²
   ============================ ============== ==============

The ``M2.b`` marker is a notch of 0.2099 µm against 0.21 inside one net
at (997.44, 473.17), which the detailed router counted as clean
(``Number of violations = 0``), because the technology LEF has no rule that
measures a notch of one net (*Engine M2.b marker of MS5*). In MS4 the
repair rounds had routed every net again and left none.

3 Top
=====

The top met setup and hold after two rounds of repair on the routed
database. The first round split 105 nets at their far loads.

.. table:: Top, repair on the routed database (flow's extraction)

   ======================== ============ ============ ============
   Item                     Before       Round 1      Round 2
   ======================== ============ ============ ============
   worst setup slack        -3.630 ns    -0.013 ns    +0.084 ns
   setup TNS                -242.208 ns  -0.013 ns    0.000 ns
   worst hold slack         -0.444 ns    -0.055 ns    +0.011 ns
   slew violations          229          4            2
   capacitance violations   86           6            5
   nets split               --           105          7
   nets routed again        --           802          67
   ======================== ============ ============ ============

Sign-off of the top (``SIGNOFF FAIL``, 15 checks passed) met setup and hold
in both modes at every corner (36 of 36 items). ``gatesim``, ``equiv``,
``rtl``, ``structure``, ``crossings``, ``grid``, ``power``, ``ir``,
``parasitics`` and ``clocks`` found nothing wrong, and failed only on
MS4's pending rows, which had nothing left under them. The three faults of
MS4 are therefore gone, and the lane port skew is within its limit.

.. table:: Top sign-off, MS4 against MS5

   ============================ ================ ================
   Item                         MS4              MS5
   ============================ ================ ================
   setup slack, slow            +0.022 ns        +0.084 ns
   hold slack                   +0.011 ns        +0.011 ns
   lane port skew, slow         0.800-0.989 ns   within 0.6 ns
   core_clk port skew, slow     0.347 ns         0.243 ns
   slew, capacitance pins       5, 19            2, 5
   fanout pins                  3                0
   power                        176.8 mW (MS3)   157.9 mW
   ``gatesim`` to ``ir``        netlist unread   pass
   DRC                          0 markers        not finished
   LVS                          clean            engine not clean
   ============================ ================ ================

Three items remain:

- The slew and capacitance pins are on nets that the second round routed
  anew. From ``1a044be`` every net within the repair margin of a limit is
  split, not only those over it.
- The DRC run was stopped by the out-of-memory killer at 10.3 GB in rule
  ``Cnt.e``, while run MS6 shared the machine. It was not run again.
- LVS does not look inside ``mspa_engine``, because the engine's own run
  failed. The engine's ``record`` and pending rows were brought up to date
  afterwards (``runs/signoff.csv`` from ``signoff run --record --only``
  over the checks that give its figures), but its ``drc`` marker stays.

4 Own checks
============

``scan_flush`` (24 of 24), ``read_latency`` (6 core cycles to every
engine, limit 7), ``four_state`` and ``lane_timing`` pass. The lane
figures are listed below (slow corner).

.. table:: Lane trees of MS5, slow corner

   ======== =================== ===========================
   Lane     Insertion (ns)      Clock to data, worst (ns)
   ======== =================== ===========================
   0        1.219 to 1.265      0.307
   1        1.238 to 1.285      0.284
   2        1.277 to 1.314      0.157
   3        1.306 to 1.351      0.241
   ======== =================== ===========================

``flat_timing`` meets setup and hold at both corners, insertion (3.952 ns
slow, 1.967 ns fast) and fast skew (0.628 ns), and misses slow skew with
1.052 ns against 0.8. MS4's 2.723 ns and 0.702 ns were read with the
trunk nets unannotated, because those nets shared their names with cells.
Now that they are annotated, the trunk and the branches below the taps
show their wires:

.. code-block:: text

     3    0.530    0.210    0.248    8.902 ^ clock_center/X (sg13g2_buf_16)
     8    0.441    0.189    0.429    9.331 ^ clock_south/X (sg13g2_buf_16)
     6    0.521    0.073    0.137   11.611 ^ clkbuf_4_6_0_clock_tap_antenna2_net_regs/X (sg13g2_buf_16)
     7    0.043    0.071    0.651   12.262 ^ clkbuf_leaf_73_clock_tap_antenna2_net_regs/X (sg13g2_buf_16)

The taps were balanced at the tree stage on placement estimates, and the
top's registers now spread from 2.979 to 3.952 ns against the engines'
2.900 to 3.281 ns. ``partitions`` finds the engine at 55.1% against 50% to
54%.

5 Stage times
=============

The flow's own times (``make stage-times``) of the steps that dominate are
listed below, on 8 threads.

.. table:: Stage times of MS5

   ===================================== ============
   Step                                  Time
   ===================================== ============
   engine, synthesis to routed database  33.6 min
   engine detailed route                 22.0 min
   engine repair (part 2, no round)      2.6 min
   engine sign-off (4 jobs)              52 min
   top global route with its repair      18.7 min
   top detailed route                    18.7 min
   top repair, two rounds                about 48 min
   top sign-off (4 jobs)                 about 58 min
   ===================================== ============

6 Not checked
=============

The top's DRC did not finish, and LVS did not look inside the engines. The
engine's extra DRC rules ran in its own sign-off. The hand-off views of MS5
were built but are compared with flat timing only by ``make
handoff-check``, listed separately.
