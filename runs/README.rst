.. ===========================================================================
.. README.rst -- run table of the physical flow
.. ===========================================================================

==========================================
Cavansite-MSPA runs
==========================================

1 Run table
===========

Each run below was made from a clean snapshot of the named commit, except
S1, which ran in the checkout at that commit, and MS8, whose build folder
was a copy of MS7's. MS9's sign-off read the pending list of a later
commit (record *Run MS9*, section 1). The CI runs ran ``make ci`` in
a snapshot with an empty build folder. Up to E3 and T3, timing is at the
slow corner (1.08 V, 125 C) with 5% OCV, 0.26 ns setup uncertainty, ideal
clocks and wires estimated from placement, and hold is read before any hold
repair. For the top, WNS is given for the ``core_clk`` group, and the
register port's max-delay group follows in brackets.

From E4 on, the runs are routed, and WNS, TNS and hold are sign-off's on
the extracted layout in the functional mode: setup at the slow corner with
max RC, hold the worst over the slow, typical and fast corners. Where sign-off has not judged a
run, the flow's own final figures are given in brackets. Overflow is that of
global routing after its repair, and DRC counts the markers of sign-off's
``drc`` check, or the detailed router's in brackets. Area is that of the
placed cells and macros, without fill cells.

The runs are listed in the order they were made.

===== ======== ======== ======================== ================= ========== ======== ========= ====== =========== ===========================================
Run   Level    Commit   Stage reached            WNS (ns)          TNS (ns)   Hold     Overflow  DRC    Area (µm²)  Record
===== ======== ======== ======================== ================= ========== ======== ========= ====== =========== ===========================================
S1    engine   0ee12b7  synthesis x 3            --                --         --       n/r       n/r    --          *ANTENNA_PATHS at the first synthesis*
G1    engine   bcea339  grid, PDN-0179           --                --         --       n/r       n/r    --          *Engine grid with Metal5 core straps*
E0    engine   bcea339  detailed placement       -6.72             -3124.67   -0.51    n/r       n/r    867,077
T0    top      016be2c  global placement,        --                --         --       n/r       n/r    --          *Top floorplan and placement bring-up*
                        GPL-0305
E1    engine   311ac13  detailed placement       -5.86             -1475.48   -0.53    n/r       n/r    772,732     *Setup repair at placement*
T1    top      311ac13  detailed placement       -3.57 (-14.58)    -1594.53   -4.29    n/r       n/r    8,147,405   *Setup repair at placement*
C1    both     311ac13  floorplan check          --                --         --       n/r       n/r    --          *Floorplan check on bad inputs*
E2    engine   e714a22  detailed placement       -2.03             -142.04    -0.53    n/r       n/r    --          *Setup repair at placement*
T2    top      e714a22  detailed placement       -3.30 (-13.14)    -1494.48   -4.42    n/r       n/r    --          *Setup repair at placement*
E3    engine   b574d57  detailed placement       -0.86             -84.65     -0.53    n/r       n/r    784,182     *Setup repair at placement*
T3    top      b574d57  detailed placement       -0.46 (-13.14)    -947.01    -4.42    n/r       n/r    8,221,281   *Setup repair at placement*
CI1   both     71345ec  ``make ci``, 8 steps     --                --         --       n/r       n/r    --
                        passed in 2 min 42 s
E4    engine   c94bc93  GDS, sign-off            -0.62             -12.22     +0.039   0         0      902,373     *Engine from placement to GDS*
T4    top      c94bc93  GDS                      (-13.74)          (-1101.94) (-0.31)  0         (0)    --          *Top from placement to GDS*
CI2   both     024d9c7  ``make ci``, 8 steps     --                --         --       n/r       n/r    --
                        passed in 4 min 0 s
P5E   engine   afaa131  detailed placement       -0.18             -1.52      -0.51    n/r       n/r    --          *Placement timing of both levels*
P5T   top      d9b9bc9  detailed placement       0.00              0.00       -4.49    n/r       n/r    --          *Placement timing of both levels*
E5    engine   68c579d  GDS, sign-off            +0.19             0.00       +0.010   0         0      974,424     *Engine from placement to GDS*, section 7
T5    top      33b0302  GDS, sign-off stopped    -1.44             -15.27     -0.38    0         (0)    8,862,348   *Top from placement to GDS*, section 8
                        by the OOM killer
T6    top      eb36fe2  global route, GRT-0183   (-3.14)           (-49.84)   (-1.22)  0         n/r    --          *Top from placement to GDS*, section 8
T7    top      9839662  GDS, sign-off without    (-1.08)           (-41.20)   (-0.33)  0         (0)    8,868,739   *Top from placement to GDS*, section 9
                        drc
MS1   both     6c0730d  ``make signoff``, top    --                --         --       0         --     --          *make signoff*, section 1
                        sign-off not finished
MS2   both     fb1d235  engine ECO, DRT-1010     --                --         --       0         n/r    --          *make signoff*, section 1
MS3   engine   301ae65  GDS, ECO, sign-off       -0.16             -0.76      +0.033   0         0      975,553     *make signoff*, sections 2 and 4
MS3   top      301ae65  GDS, ECO, sign-off       -1.49             -6.38      -0.17    0         0      8,862,639   *make signoff*, sections 2 and 4
G2    engine   a979149  global placement         --                --         --       n/r       n/r    --          *Engine grid with Metal5 core straps*
D1    engine   301ae65  detailed placement,      -0.30             -9.0       n/r      n/r       n/r    --          *Engine placement density*
                        density 0.55
F1    both     9aa50fc  ``flat_timing`` on the   (-1.49)           (-9.13)    (-0.17)  n/r       n/r    --          *Flat timing parasitics*
                        MS3 results
E6    engine   0e8eecf  detailed route, stopped  (0.00)            (0.00)     n/r      0         n/r    --          *Engine clock tree*
K1    engine   301ae65  clock tree trials        --                --         --       n/r       n/r    --          *Engine clock tree*
E7    engine   e25b199  ECO, stopped on clock    (+0.37)           (0.00)     n/r      0         n/r    --          *Engine clock tree*
                        fanout
L1    top      81177d5  global route, from the   (0.01)            (0.00)     (0.05)   0         n/r    --          *Lane trees matched to their data*
                        placement of MS3
L2    top      f5192de  global route, from the   (0.01)            (0.00)     (0.05)   0         n/r    --          *Lane trees matched to their data*
                        placement of MS3
TC1   top      464ca64  global route             (-3.88)           (-75.53)   (-0.42)  0         n/r    --          *Top core_clk tree*
GR1   top      ea7ad27  global route             (-0.91)           (-1.47)    (-0.13)  0         n/r    8,861,715   *Top repair at global route*
GR2   top      --       placement, tree, global  --                --         --       n/r       n/r    --          *Top repair at global route*, section 4
                        route stopped
GR3   top      --       global route             (-1.41)           (-6.25)    (-0.46)  0         n/r    8,875,539   *Top repair at global route*
GR4   top      --       global route, GRT-0183   --                --         --       n/r       n/r    --          *Top repair at global route*, section 2
GR5   top      --       global route             (-0.82)           (-5.27)    (-0.16)  0         n/r    8,876,746   *Top repair at global route*
GR6   top      --       global route, GRT-0183   --                --         --       n/r       n/r    --          *Top repair at global route*, section 2
GR7   top      --       global route             (-1.10)           (-4.52)    (-0.36)  0         n/r    8,872,870   *Top repair at global route*, section 2
GR8   top      --       global route stopped     --                --         --       n/r       n/r    --          *Top repair at global route*
GR9   top      --       global route, GRT-0183   --                --         --       n/r       n/r    --          *Top repair at global route*, section 2
GR10  top      513af67  global route             (-4.81)           (-8.22)    (-0.46)  0         n/r    8,879,683   *Top repair at global route*
B1    top      5485c6f  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants ``--seed 2``
B2    top      96ceae5  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants ``--seed 3``
B3    top      35165f6  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants ``--seed 2``
B4    top      35165f6  mutants ``--seed 3``     --                --         --       n/r       n/r    --          *Testbench and mutant draws*
MS4   engine   6e3bc15  GDS, ECO, sign-off       +0.11             0.00       +0.032   0         0      983,338     *Run MS4*
MS4   top      ac59fd2  GDS, ECO, sign-off       +0.02             0.00       +0.011   0         0      --          *Run MS4*
MS5   engine   f29798b  GDS, ECO, sign-off       +0.10             0.00       +0.025   0         1      978,688     *Run MS5*
MS5   top      f29798b  GDS, ECO, sign-off       +0.08             0.00       +0.011   0         n/r    --          *Run MS5*
MS6   engine   1a044be  GDS, ECO, sign-off       +0.13             0.00       +0.011   0         0      --          *Run MS6*
MS6   top      1a044be  GDS, ECO; sign-off not   (-0.04)           (-0.04)    (-0.107) n/r       n/r    --          *Run MS6*
                        run, machine replaced
RN1   engine   f29798b  ``rtl`` on the MS5       --                --         --       n/r       n/r    --          *Engine rtl check and register names*
                        synthesis netlist
RN2   engine   f29798b  ``rtl`` on the MS3       --                --         --       n/r       n/r    --          *Engine rtl check and register names*
                        synthesis netlist
RN3   engine   afaa131  ``rtl`` on the MS3       --                --         --       n/r       n/r    --          *Engine rtl check and register names*
                        synthesis netlist
RN4   engine   --       synthesis, ``rtl``       --                --         --       n/r       n/r    --          *Engine rtl check and register names*
RN5   engine   f4733dd  synthesis, ``rtl``       --                --         --       n/r       n/r    --          *Engine rtl check and register names*
B5    top      a853157  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants ``--seed 3``
B6    top      5ca470d  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants ``--seed 3``
B7    top      5ca470d  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants, default draw
B8    top      5935ac1  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants, default draw
B9    top      b775b68  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants, default draw
B10   top      b775b68  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*
                        mutants ``--seed 3``
RT1   engine   a853157  ``rtl`` on MS7's         --                --         --       n/r       n/r    --          *Engine rtl check and register names*,
                        databases                                                                                     section 5
TR1   top      33860c4  clock tree, global       --                --         --       0         n/r    --          *Top core_clk trunk at global route*
                        route on MS7's placement
TR2   top      --       clock tree, global       --                --         --       0         n/r    --          *Top core_clk trunk at global route*
                        route on MS7's placement
MS7   engine   a853157  GDS, ECO, sign-off       +0.13             0.00       +0.011   0         0      977,694     *Run MS7*
MS7   top      a853157  GDS, ECO, sign-off       +0.09             0.00       -0.005   0         n/r    --          *Run MS7*
                        killed after ``ir``
EK1   top      --       ECO round, DRT-1010      --                --         --       n/r       n/r    --          *Repair rounds that keep the clock wires*
RT2   engine   5935ac1  ``rtl`` on MS8's         --                --         --       n/r       n/r    --          *Engine rtl check and register names*,
                        databases                                                                                     section 5
RT3   engine   5935ac1  ``rtl``, ``equiv``       --                --         --       n/r       n/r    --          *Engine rtl check and register names*,
                                                                                                                      section 5
RT4   engine   5935ac1  ``rtl`` and function     --                --         --       n/r       n/r    --          *Engine rtl check and register names*,
                        group                                                                                         section 5
CI8   both     8a1691a  ``make ci``, 8 steps     --                --         --       n/r       n/r    --
                        passed
MS8   engine   d68bc41  sign-off, stages kept    +0.13             0.00       +0.011   0         0      928,205     *Run MS8*
                        from MS7
MS8   top      d68bc41  tree to GDS, ECO kept    +0.13             0.00       +0.055   0         n/r    --          *Run MS8*
                        round 2, sign-off
MS9   engine   212ceb2  GDS, ECO kept input,     +0.13             0.00       +0.011   0         0      977,694     *Run MS9*
                        SIGNOFF PASS
MS9   top      212ceb2  GDS, ECO kept round 2,   +0.20             0.00       +0.048   0         0      --          *Run MS9*
                        SIGNOFF PASS
K2    engine   --       GDS, sign-off stopped    +0.03             0.00       +0.010   0         0      949,826     *Engine clock tree*, section 5
                        after ``drc``
K2T   top      40b0344  ECO kept round 3, on     (+0.09)           n/r        (+0.028) 0         n/r    --          *Engine clock tree*, section 6
                        K2's engine
CI10  both     683b629  ``make ci``, 8 steps     --                --         --       n/r       n/r    --
                        passed in 10 min
CI11  both     e90f133  ``make ci``, 8 steps     --                --         --       n/r       n/r    --
                        passed in 11 min
MS10  engine   417a4cc  GDS, ECO kept input,     (+0.03)           0.00       (+0.010) 0         0      949,826     *Run MS11*, section 2
                        SIGNOFF PASS
MS10  top      417a4cc  GDS, ECO, views; results n/r               n/r        n/r      n/r       n/r    --          *Run MS11*, section 2
                        lost with the machine
RF1   top      030a1a9  bench, coverage,         --                --         --       n/r       n/r    --          *Testbench and mutant draws*,
                        mutants, on branch                                                                            section 6.5 on that branch
                        ``reset_fix``
IS1   top      9f61ea3  global route on MS11's   (-2.08)           (-110.63)  (-0.496) 0         n/r    --          *Engine input transition limit*
                        engine and floorplan
MS11  engine   8afba98  GDS, ECO kept input,     +0.03             0.00       +0.010   0         0      949,826     *Run MS11*
                        SIGNOFF PASS
MS11  top      8afba98  GDS, ECO kept round 2,   +0.01             0.00       +0.049   0         0      --          *Run MS11*
                        SIGNOFF PASS
CI12  both     be6155a  ``make ci``, 7 of 8;     --                --         --       n/r       n/r    --
                        model passed alone
                        after pytest install
CI13  both     877bb26  ``.ci/run``, 8 of 8      --                --         --       n/r       n/r    --
                        passed, empty HOME
MS12  top      c81308b  repair again on MS11's   -0.01             -0.01      +0.058   0         0      --          *Runs MS12 and MS13*
                        routed top, sign-off
                        FAIL on ``slack``
RF2   top      --       ``reset_fix`` merged,    (-4.48)           (-227.80)  (-0.291) n/r       n/r    --          *Runs MS12 and MS13*, section 8
                        routed, stopped in its
                        repair
MS13  top      f348225  repair again on MS11's   +0.09             0.00       +0.060   0         0      --          *Runs MS12 and MS13*, section 6
                        routed top, SIGNOFF
                        PASS, own checks pass
CI14  both     9b4c471  ``.ci/run``, 8 of 8      --                --         --       n/r       n/r    --
                        passed, empty HOME
AN1   top      0079e09  engine abstract with     (-2.39)           (-58.61)   (-0.424) n/r       n/r    --          *Antenna ratios at the engine pins*
                        antenna values, routed
                        on MS11's engine
MS14  engine   4d56643  clean checkout, GDS, ECO +0.03             0.00       +0.010   0         0      949,826     *Run MS14*
                        kept input, SIGNOFF PASS
MS14  top      4d56643  clean checkout, repair   (-0.19)           (-1.30)    (+0.050) 0         n/r    --          *Run MS14*
                        kept round 4, not
                        signed off in the
                        session
MS15  engine   0b4b6fc  GDS, ECO kept input,     +0.35             0.00       +0.016   0         0      948,522     *Runs MS15 and MS16*
                        sign-off fails rtl only
MS15  top      c351021  repair kept round 3,     +0.05             0.00       +0.043   0         n/r    --          *Runs MS15 and MS16*
                        sign-off fails clocks
                        (lane 1 port skew),
                        stopped in drc
MS16  engine   0b4b6fc  sign-off with the full   +0.35             0.00       +0.016   0         0      948,522     *Runs MS15 and MS16*
                        bench, OPEN on rtl
MS16  top      4063015  repair kept round 4,     +0.08             0.00       +0.056   0         0      --          *Runs MS15 and MS16*
                        OPEN on levels, own
                        checks pass
MS17  engine   d8009be  empty build, diodes,     +0.32             0.00       +0.049   0         0      953,013     *Run MS17*
                        ECO kept round 1, OPEN
                        on rtl
CI17  both     d8009be  ``.ci/run``, 8 of 8      --                --         --       n/r       n/r    --
                        passed, empty HOME
MS17  top      d8009be  empty build, diodes,     +0.07             0.00       +0.051   0         0      --          *Run MS17*
                        repair kept round 4,
                        FAIL on record, OPEN
                        on levels
MS18  engine   7d52068  empty build, one         +0.32             0.00       +0.049   0         0      953,013     *Run MS18*
                        command, ECO kept round
                        1, OPEN on rtl
CI18  both     7d52068  ``.ci/run``, 8 of 8      --                --         --       n/r       n/r    --
                        passed, empty HOME
MS18  top      7d52068  empty build, one         +0.10             0.00       +0.014   0         0      --          *Run MS18*
                        command, skew trim,
                        repair kept round 3,
                        OPEN on levels,
                        recorded
===== ======== ======== ======================== ================= ========== ======== ========= ====== =========== ===========================================

MS10's top results were lost when its machine was replaced before they
were read. MS12 ran the top's repair on the routed database and what
follows it in a copy of MS11's build folder, on MS11's engine, and its
sign-off and own checks were started by hand; MS13 did the same in a copy
of MS12's, with the top's synthesis stamp written anew by hand so that
MS11's routed top was kept. RF2 ran a merge of the
branch ``reset_fix`` onto ``c81308b`` that was not committed, at 6
threads, and its figures are those of its routed input before repair.
CI14 ran ``.ci/run`` with ``NUM_CORES=4`` beside MS13's repair. CI17 ran ``.ci/run`` with ``NUM_CORES=4`` at low priority beside MS17's top repair, and CI18 beside MS18's. AN1 ran
the branch ``engine_antenna`` at 4 threads beside MS14, and its figures are
those of its routed input before repair. MS14's top figures are those of
its kept fourth repair round on the repair's extraction. MS15 built the
engine at ``0b4b6fc`` and the top at ``c351021`` in one clone, whose
engine inputs are the same at both commits (*Runs MS15 and MS16*,
section 1). MS16 ran in a copy of MS15's build folders at ``4063015``
from the top's repair on, and its top figures are those of its kept
repair round, which sign-off's ``slack`` passed. IS1 placed the top again from MS11's floorplan, with the
engine of MS11 and its views written again (*Engine input transition
limit*, section 3). RF1 ran ``signoff`` at 2 jobs in the checkout of the
branch ``reset_fix``. CI12 ran ``make ci`` without ``.ci/run`` on a new
machine that had no pytest, so its model step failed. The step passed
alone (41 tests) once pytest was installed, as ``.ci/run`` does.

The GR runs took MS3's top after its clock tree and ran only the global
route stage again (GR2 placed it again as well), with the flow's own
figures after that stage. GR2 to GR9
ran states of the scripts between ``8f9978a`` and the commit of GR10 that
were not committed.

B1 to B10 ran the testbench and its mutants through sign-off in the
checkout at their commit. B1 and B2 ran one after the other on two
threads, and B5 and B8 alone on two. B3 and B4 ran at the same time on one
thread each, as did B6 and B7, and B9 and B10.

The placed hold figures come from ideal clocks before any hold repair, so
they only show that the SRAM inputs and the short paths still need delay
cells. The areas of E2 and T2 were not kept. CI1 ran on 8 threads and CI2
on 4. MS3 was started at ``e01f8e0`` and resumed at ``301ae65`` in the same
build folder, which kept the engine's flow up to its routed database, so
its rows name the later commit. Its figures are sign-off's after the repair
on the routed database (ECO). G2 ran in a build folder that held the
engine synthesis of MS3.

RN1 to RN5 ran sign-off's ``rtl`` alone on unplaced databases read from
an engine synthesis netlist. RN3 compared MS3's netlist with the RTL of
``afaa131``, the others with that of ``f29798b``, and RN4 synthesized with
a state of the synthesis settings that was not committed.

L1 and L2 reran the top's clock tree stage and global routing in a build
folder that held the databases of MS3, so their placement is that of MS3.
Their figures are the flow's own after the repair that follows the tree.
on the routed database (ECO). TC1 ran in a build folder that held MS3's
databases, with the engine and its views of MS3, and its figures are the
flow's own at global route.

``runs/signoff.csv`` holds the main figures of each level for sign-off's
``record`` check. It is written by ``signoff run --record`` and was last
written from the results of MS3. Its engine rows were written again by
the engine's recording run on the results of MS4, and its top rows are
still those of MS3.

2 Placed levels
===============

The engine of run E3 is shown below, with the model table at the south edge
and its pins to the north, the west pins of the crossbar, buffer state,
epoch and configuration ports, and the beam pins on the east edge.

.. image:: engine_place.png
   :width: 600

The top of run T3 is shown below, with the four SRAM pairs in the macro
column, the crossbar band east of them, the four engines, and the lane
fences at the west edge.

.. image:: top_place.png
   :width: 450
