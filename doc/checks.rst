.. ===========================================================================
.. checks.rst -- the project's own checks beside sign-off
.. ===========================================================================

==========================================
Cavansite-MSPA own checks
==========================================

1 Checks
========

The sign-off command judges both levels one at a time and does not trace
scan chains. A few targets of Cavansite-MSPA therefore need short scripts of
the project's own. They measure the block across its two levels, the lane
clock trees and the read path through the crossbar. One of them stands in
for sign-off on the registers of the engine's filters (section 12).

``scripts/own_checks.sh`` runs the eight checks with their default inputs,
prints one line for each and a count, and exits with 1 if any check fails.
Each script prints a ``PASS`` or ``FAIL`` line for every item it judges and
exits with 1 on any failure. A missing input file, a missing tool, a tool
that stops or a report line that cannot be found fails the item concerned.
A check that judged nothing fails as well.

The checks are listed below with their scripts and limits.

.. table:: Own checks

   ================== ================================ ============================================== ================================
   Check              Script                           Measures                                       Limit
   ================== ================================ ============================================== ================================
   ``four_state``     ``scripts/four_state.py``        control outputs of the RTL after reset         no X or Z in 3000 core cycles
   ``scan_flush``     ``scripts/scan_flush.py``        every chain of both levels, traced and shifted pattern after exactly the length
   ``flat_timing``    ``scripts/flat_timing.py``       both levels as one netlist, slow and fast      section 4
   ``lane_timing``    ``scripts/lane_timing.py``       lane clock insertion and its match to the data 1.5 ns and 0.6 ns
   ``partitions``     ``scripts/check_partitions.py``  routed engine outline and channels at the top  section 6
   ``read_latency``   ``scripts/read_latency.py``      register stages of the delay-buffer read       7 core cycles
   ``filter_cones``   ``scripts/filter_cones.py``      F1 cones of the filters in both engine paths   section 12
   ``strict_antenna`` ``scripts/strict_antenna.py``    gate antenna ratios in both GDS files          section 13
   ================== ================================ ============================================== ================================

The default inputs are the final results of both levels. Netlists and
databases are taken from ``build/engine/results/ihp-sg13g2/mspa_engine/eco``
and ``build/top/results/ihp-sg13g2/mspa_top/eco`` (``6_final.v`` and
``6_final.odb``), which the repair on the routed database writes. Flat
timing reads the netlists that sign-off writes from those databases
instead (section 4). Parasitics are the SPEF files that sign-off extracts
for each corner under ``build/signoff/NAME/parasitics``, so sign-off must
have run on the routed levels first. Every script takes other inputs as options
(``--help``), which is how the figures of section 9 were made from the placed
databases.

The checks are run as follows::

    scripts/own_checks.sh                  # every check, logs in build/own/logs
    python3 scripts/flat_timing.py --corners slow --max-skew 0.5

2 Four-state simulation
=======================

The RTL is elaborated by Yosys (``read_slang``, ``proc``) and written back as
plain Verilog, because Icarus cannot read the parameter arrays of the table
package. Registers stay registers and start at X. The testbench
``tests/own/mspa_four_state_tb.sv`` runs it with the kit's cell and SRAM
models. All clocks run, and the three resets are held low for 40 core cycles
and released together. The lanes then carry data, an epoch follows after 600
core cycles, and three register accesses are made.

The outputs below are sampled at every falling edge of ``core_clk`` and
``reg_clk`` for 3000 core cycles after the release. Each must be 0 or 1 in
every sample.

.. table:: Outputs of the four-state run

   ======================== ==================================================
   Output                   Note
   ======================== ==================================================
   ``reg_ack``              the three accesses must also complete
   ``beam0_valid`` to ``3`` valid after the epoch, so the engines run
   ``scan_out``             tied low in the RTL
   ======================== ==================================================

The run covers the release of all resets at once. Each reset alone is tested
by the top-level testbench. Most selections written by Yosys are ``?:``,
which merges both inputs under an unknown select where the RTL's ``if``
takes the else branch. An unknown found here can therefore be one that a
plain RTL simulation hides. A few wide case statements become ``casez``
functions and keep the RTL's optimism.

The check was seen to fail on a copy of the RTL in which ``space`` of
``mspa_beam_out`` has no reset (``tests/cases/own_checks``). Every
``beamN_valid`` was unknown in 3634 of 3638 samples on the RTL of commit
``018fb71``, and in 3633 on a later RTL::

    python3 scripts/four_state.py --patch tests/cases/own_checks/beam_out_space_no_reset.patch

3 Scan shift
============

Each chain is first traced in the netlist from its ``scan_in`` bit through
buffers, inverters and lockup latches to a ``scan_out`` bit, and its scan
flops are counted. At the top, each engine copy counts with the length of
its own chain. Every scan flop must lie on exactly one chain. The chains are
then shifted in Icarus with the kit's models in shift mode (``test_mode`` and
``scan_en`` at 1, ``core_clk`` at 25 MHz, the resets released). Zeros are
shifted in for the longest chain plus 16 cycles, then a 16-bit pattern
(``1101001110001011``) followed by zeros.

A chain passes when its output is known throughout, and the first bit of the
pattern appears after exactly as many cycles as the chain has flops, followed
by the rest of the pattern. The copy of the cell models gives every flop and
latch output 0.1 ns, because zero-delay models can lose a bit where a clock
buffer puts one flop a delta behind its neighbour. The simulation checks
shift only. Capture, the scan enable at speed and the timing of the shift
paths are left to sign-off's ``shift`` mode.

The check was seen to fail twice. On a copy of a trial engine netlist in
which one ``SCD`` pin is tied low (``scripts/bad_inputs.py break-chain``),
the trace ended after 344 flops, 2552 scan flops were on no chain, and the
pattern reached no output. On a trial stitching of the top by OpenROAD's
``execute_dft_plan``, which mixes clocks without lockup latches, the chain
that held the 16 falling-edge lane capture flops delivered its pattern after
813 cycles for 824 traced flops.

4 Flat timing
=============

OpenSTA reads the netlists that sign-off writes from each routed level
(``build/signoff/NAME/layout/final.v``) and links ``mspa_top`` with the
engine netlist in place of each copy. These netlists keep the antenna diodes
that the flow's ``6_final.v`` leaves out. The extractor puts a diode pin in
the middle of a net's RC tree where the router joined the diode between two
wires, so without the diode the wires behind it are lost.

The top's SPEF is read, and then the engine's SPEF for each of
``u_engine0`` to ``u_engine3`` (``read_spef -path``). The reader adds each
engine port net to the top's network of the same net, which joins the two
parts at the engine pin. A net that crosses an engine's edge is therefore
timed with the wires of both levels. The functional SDC of the top is read
in sign-off's manner (``SIGNOFF_MODE`` set, so ``test_mode`` and
``scan_en`` are held at 0) with propagated clocks. Each corner has a session
of its own.

The top's SPEF is read again after the SDC, because the output loads are
timed wrongly until then. That read clears the nets across each engine's
edge, so their engine parts are read again from a copy of the engine SPEF
that holds only its port nets (446 in run MS3). The whole engine SPEF must
not be read twice, because a second read with ``-path`` adds every inner
net's wires to those already read. In one session on the MS3 results, a
second read took the wire load of ``u_engine0/_00000_`` from 7.16 to
14.33 fF and the delay of its driver from 0.159 to 0.220 ns.

The items judged at each corner are listed below.

.. table:: Flat timing items

   ====================== ==============================================================
   Item                   Limit
   ====================== ==============================================================
   parasitics             every driver annotated, every SPEF name found in the netlists
   setup                  worst slack at least 0
   hold                   worst slack at least 0
   insertion              at most 5.1 ns from the ``core_clk`` pin to every flop and SRAM
   skew                   at most 0.8 ns over the same sinks
   buffer read            slack of the paths from the 8 delay-buffer SRAMs at least 0
   table read             slack of the paths from the 4 model tables at least 0
   ====================== ==============================================================

The ``parasitics`` item is read from ``report_parasitic_annotation
-report_unannotated``. A driver fails it when its net has no parasitics, or
when some of its loads cannot be reached through the wires that were read.
An output pin that is connected to no net has no wires and is counted
apart. In run MS3 these are the 1,656 dummy loads of the clock trees
(``clkload*``, 168 at the top and 372 in each engine). Each SPEF name that
the netlists lack (a reader warning) fails the item too, because its wires
are dropped without leaving a driver unannotated.

The insertion of a sink is taken midway between its early and late arrival,
so that the 5% derates do not count as skew. Clock gates and lockup latches
are part of the tree and are not sinks. Only the functional mode is timed.
The same engine SPEF is used for all four copies, as they share one layout.

The check was seen to fail on the placed netlists with placement estimates
written as SPEF, when the top's SPEF was given for the engines: 115,472
drivers were left without parasitics. Without any SPEF, the run always fails
its ``parasitics`` item. On the MS3 results at the slow corner it failed on
each of the bad inputs below, which ``scripts/bad_inputs.py drop-net``
writes from the engine SPEF.

.. table:: Flat timing on bad inputs, run MS3, slow corner

   ================================================ ==========================================================
   Input                                            ``parasitics`` item
   ================================================ ==========================================================
   engine SPEF missing                              fails on the missing file before any session
   engine SPEF without ``_00000_``                  4 drivers without parasitics, ``_50428_/Y`` in each copy
   engine SPEF without port net ``cfg_wdata[23]``   4 drivers partly without parasitics, one for each copy
   flow netlists ``6_final.v`` of both levels       189 drivers partly without, 26,314 SPEF names not found
   ================================================ ==========================================================

5 Lane clocks
=============

OpenROAD reads the routed top, the SDC in sign-off's manner and the top's
SPEF for the corner. The capture flops of lane K are found as the endpoints
of its four data pins, two for each pin (the rising-edge I and the
falling-edge Q register). For each capture flop, the insertion from
``lane_clkK`` is compared with the delay from its data pin. Both are taken
midway between the early and late arrival. The limits hold at the slow and
the fast corner.

.. table:: Lane clock items

   ====================== ==============================================================
   Item                   Limit
   ====================== ==============================================================
   capture flops          8 for each lane, every one clocked by its lane clock
   insertion              at most 1.5 ns to every capture flop
   matching               insertion within 0.6 ns of the data pin's delay, for every flop
   ====================== ==============================================================

The check was seen to fail on the placed top of run T3 with wires estimated
from placement (``--estimate``), where the lane trees are not yet built. At
the slow corner the insertion reached 3.95 ns (lane 2) and the mismatch
3.80 ns. An estimated run always fails its ``parasitics`` item.

With ``--global-route`` the check routes a database of the global-route
stage (``5_1_grt.odb``) again with the flow's layer settings, and reads the
wires that the router estimates, written once as SPEF for both corners.
Such a run also fails its ``parasitics`` item. It judged run L2 in this way
(*Lane trees matched to their data*).

6 Partitions
============

The engine database and the top database are read with OpenROAD. Both must
be routed, which means that every signal net with two or more pins has wires.

.. table:: Partition items

   ====================== ==============================================================
   Item                   Limit
   ====================== ==============================================================
   engine aspect          die width over height 1.47 to 1.53
   engine utilization     cells and model table over the core area, 50% to 54%
   engine count           4 copies of ``mspa_engine`` at the top
   engine abstract        the top's engine outline equals the routed engine's die
   channels               0 to 40 µm between neighbouring engines, side by side
   ====================== ==============================================================

Filler cells do not count toward utilization. The band of 50% to 54% is the
target of 52% with 2 points either side. The outline is fixed before
routing from a growth of 20% for the clock tree and repair, and the band
admits a growth of about 15% to 25% on the scan netlist's cell area.

The check was seen to fail on the placed databases of runs E3 and T3, which
have no wires and an engine utilization of 47.8% before the clock tree. With
the band of 50% to 54% it fails on the routed engine of run MS3 (55.0%),
whose clock tree took 106,313 µm².

7 Buffer read latency
=====================

The read path is counted in the final netlists rather than measured in a
simulation. The count covers every bit of every engine copy, does not depend
on traffic, and takes seconds. The testbench asserts the same budget on the
RTL (R11 in ``mspa_buffer_reader``).

The engine's ``xbar_req_*`` outputs must leave the engine straight from
flops (edge 0). From those pins the top netlist is searched for the fewest
register stages through an SRAM to the engine's own ``xbar_rsp_data`` pins,
and the engine netlist from there to each of its 768 window flops. The
largest count over the window flops of each copy must be at most 7 core
cycles, the budget of the specification (*Cavansite-MSPA block
specification*, section 4.5), which plans 6.

The check was seen to fail on a copy of the synthesized top netlist with two
extra flops in front of one response bit (``scripts/bad_inputs.py
extra-stage``). ``u_engine0`` counted 8 cycles.

8 Floorplan
===========

``scripts/check_floorplan.py`` holds a placed level to its floorplan, its
grid and its scan plan. CI runs it on the engine after global placement
(``--engine``), and ``make signoff`` runs it on both detailed placements
(``--engine``, ``--top`` and ``--legalized``). It is not one of the seven
checks of ``scripts/own_checks.sh``. Its items are listed below.

.. table:: Floorplan items

   ====================== =================================================================
   Item                   Limit
   ====================== =================================================================
   aspect                 engine die width over height 1.45 to 1.55
   utilization            engine cells and model table over the core area, 38% to 52%
   macros                 model table inside the core, flush south, pins north (``MX``),
                          delay-buffer SRAMs inside the core with their pins planned up or
                          down, 4 engines with channels of 0 to 40 µm
   keep-outs              a hard blockage over each macro and its halo with no rows, and no
                          cells inside with ``--legalized``
   pin sides              every signal pin on its planned edge
   lane fences            each lane's cells inside its region with ``--legalized`` (top)
   grid layers            supply wires on the planned layers only, other layers only over
                          a macro and its halo
   grid rails             rails of VDD and VSS on Metal1
   grid straps            for each strap layer, straps of VDD and VSS at least 50 µm long
                          that reach beyond the macros, each joined to the next strap layer
                          by vias
   supply pins            engine on TopMetal1, top on TopMetal2
   scan                   only scan flops, every one on a chain, every ``SCE`` on ``scan_en``
   routing layers         ``MAX_ROUTING_LAYER`` in the settings and the database, engine
                          Metal5, top TopMetal1
   ====================== =================================================================

The planned grid layers are listed below.

.. table:: Planned grid layers

   ================ ============ ===================== ============
   Level            Rails        Straps                Supply pins
   ================ ============ ===================== ============
   ``mspa_engine``  Metal1       Metal5, TopMetal1     TopMetal1
   ``mspa_top``     Metal1       TopMetal1, TopMetal2  TopMetal2
   ================ ============ ===================== ============

Only wires of 50 µm and more count as straps, because the via landings
and the Metal5 pads of the rail stacks are a few µm long. The Metal5
stripes of an SRAM's macro grid lie inside its halo and are not counted as
straps.

The check was seen to fail on bad inputs (*Floorplan check on bad
inputs*). Its grid items failed on the engine database of run MS3 after
global placement, whose Metal5 lies only over the model table::

   FAIL engine grid straps Metal5: VDD 0 straps with 0 vias to TopMetal1, VSS 0 straps with 0 vias to TopMetal1 outside the macro grids
   check_floorplan: FAIL (1 failed)

9 Results
=========

The figures below come from the inputs named in each row. Run MS3 is the
``make signoff`` run of commit ``301ae65``, and its flat timing was made
again with the script of section 4 on its results. Runs E3 and T3 are the placed levels of commit ``b574d57``.
The stitched levels come from snapshots of the flow at commit ``a9aa22f``,
where the engine was routed to ``6_final`` and the top was placed. Netlists
of placed databases were written with ``write_verilog``.

.. table:: Results on the current inputs

   ================ ============================================ =========================================================
   Check            Inputs                                       Result
   ================ ============================================ =========================================================
   ``four_state``   RTL                                          pass, 7 of 7 items, every ``beamN_valid`` set after the epoch
   ``scan_flush``   runs E3 and T3                               fail, no chain is stitched
   ``scan_flush``   routed stitched engine                       pass, chains of 2897 and 2896 flops, 5793 of 5793 flops
   ``scan_flush``   placed stitched top with the engine          pass, 8 chains of 3307 to 3309 flops through the engines
   ``flat_timing``  runs E3 and T3, placement estimates          fail, no clock tree (slow insertion 35.6 to 293.8 ns)
   ``flat_timing``  run MS3, sign-off netlists and SPEF          fail, 10 of 14 items, parasitics pass at both corners,
                                                                 slow setup -1.493 ns, fast hold -0.170 ns, slow insertion
                                                                 5.330 ns and skew 1.412 ns
   ``lane_timing``  run T3, placement estimates                  fail, no lane trees (slow insertion 0.94 to 3.95 ns)
   ``partitions``   runs E3 and T3                               fail, not routed, utilization 47.8%, channels 30.24 µm
   ``partitions``   routed stitched engine with run T3           engine passes (aspect 1.495, utilization 55.0%), but the
                                                                 T3 top is unrouted and holds the older 1576.32 µm outline
   ``read_latency`` runs E3 and T3, and the stitched levels      pass, 6 core cycles for each engine copy
   ================ ============================================ =========================================================

In run T3, before the lane trees are built, each lane's falling-edge capture
flops are clocked through one ``sg13g2_inv_1``, which puts them about 2.4 ns
behind the rising-edge flops at the slow corner. One data pin of lane 0
reaches its flops in 0.23 ns without an input buffer, and the other three in
about 1.0 ns through one.

10 Mutant draws
===============

The ``mutants`` check of sign-off draws 30 mutants over all modules and 20
more in control logic, and the bar is 26 and 14 caught. Other draws than
the default are made with ``--seed N`` for a review of the testbench. A
survivor is answered with a test, or else its reason is written below.

The draws of the top were run as follows, with the results in the table::

    signoff run signoff/mspa_top.toml --only lock,design,bench,coverage,mutants -j 2 --seed 2 --out DIR

.. table:: Mutant draws of mspa_top

   ============ ============ ============= =============== ====================================
   Draw         Commit       All modules   Control logic   Survivors
   ============ ============ ============= =============== ====================================
   default      ``301ae65``  90%           95%             run MS3
   seed 2       ``0915555``  24 of 30      20 of 20        14, 16, 19, 21, 23, 25
   seed 2       ``5485c6f``  28 of 30      20 of 20        19, 25
   seed 3       ``96ceae5``  26 of 30      20 of 20        14, 21, 25, 31
   seed 2       ``35165f6``  28 of 30      20 of 20        19, 25
   seed 3       ``35165f6``  27 of 30      20 of 20        21, 25, 31
   seed 3       ``a853157``  27 of 30      20 of 20        21, 25, 31
   seed 3       ``5ca470d``  28 of 30      20 of 20        21, 25
   default      ``5ca470d``  27 of 30      19 of 20        1, 8, 30, control 99
   default      ``5935ac1``  27 of 30      19 of 20        1, 8, 30, control 99
   default      ``b775b68``  29 of 30      20 of 20        1
   seed 3       ``b775b68``  29 of 30      20 of 20        21
   default      ``1ac6fd7``  29 of 30      19 of 20        1, control 93 (run B11)
   ============ ============ ============= =============== ====================================

The survivors of the second draw at ``0915555`` are listed below with the
test that now catches them or the reason that none can.

.. table:: Survivors of the second draw

   ====== ============================================ ================================================
   Number Mutant                                       Answer
   ====== ============================================ ================================================
   14     bit 7 of the low slice of the phase          ``workload``: antenna 2 of engine 3 starts just
          accumulator of engine 3, antenna 2, stuck    below a boundary of the table index and creeps
          at 0 in its adder                            across it, so the index turns over late
   16     ``u_regport.u_busy_sync`` first stage stuck  ``lane_overflow``: access at once after a
          at 0                                         register reset under a pending engine access
   19     ``lane_reset_seen`` of lane FIFO 1 set while none, see below
          the synchronized lane reset is low
   21     select of lane 0's clock mux stuck at 0      ``test_mode``: paused lanes must count while
                                                       ``test_mode`` is 1
   23     ``A_MEN`` of engine 2's model table stuck    ``test_mode``: a table write while
          at 1                                         ``test_mode`` is 1 must not reach the table
   25     ``u_regport.u_reset_sync`` first stage stuck none, see below
          at 1
   ====== ============================================ ================================================

Mutant 19 changes the flag only in the two ``core_clk`` cycles after
``lane_rst_n`` falls, before the lane side's own reset has crossed its
synchronizer. The next branch then sets the same flag, so the two designs
agree from the third cycle on. They can differ only when the core side
misses the lane side's reset altogether, and that reset lasts at least one
lane clock period (20 ns), which ``core_clk`` samples at least twice at its
specified 8.51 ns. No test at the specified clocks can catch it.

Mutant 25 lets the register front end leave its reset one ``reg_clk`` edge
early. A request in the first cycle after the reset is then served one
cycle sooner, which the specification allows, as it bounds that wait only from above
(*Cavansite-MSPA block specification*, section 2.3). The second flop is
there against metastability, which a zero-delay simulation does not show,
so no test can catch it.

The third draw met the bar with no margin at ``96ceae5``. Its survivors
are listed below with the test that now catches them or the reason that
none can. At ``5ca470d`` the draw catches 28 of 30 (run B6), and at
``b775b68`` 29 of 30 (run B10).

.. table:: Survivors of the third draw

   ====== ============================================ ================================================
   Number Mutant                                       Answer
   ====== ============================================ ================================================
   14     reset value of the fetched flag of engine 0, ``core_reset``: after the reset the antenna is
          antenna 2 (``mspa_segment_ctrl``) set to 1   left unarmed, and its old slot must not be
                                                       found late (engine 0 STATUS)
   21     ``core_clk`` inverted at pin A1 of the       none, see below
          register port's clock mux
   25     first flop of the core reset synchronizer    ``core_reset`` since ``b775b68``: the
          (``u_core_reset_sync.meta``) never reset     ``core_rst_n`` pulse inside one cycle, see
                                                       below
   31     ``near_q`` of engine 1, antenna 3, stuck at  ``segments``: every antenna steps its delay up
          1 (``mspa_engine``)                          while its engine works off a backlog
   ====== ============================================ ================================================

With two cycles per sample, the engine tells the buffer reader one cycle
ahead whether the next head sample starts within the three words of the
antenna's window (``near_q``). If it does not, the window is dropped as the
head moves, and otherwise the words from the new head on are kept. With
``near_q`` stuck at 1, a head that moves further keeps words from another
part of the buffer. Within a segment the delay changes by far less than a
sample per sample, so only a delay step at a segment start moves the head
that far, and the error shows only if the window already holds the words
past the head. In ``segments`` before ``5ca470d``, the step of engine 1,
antenna 3 (from 3.75 to 19 samples) came while that antenna paced its
engine, and those words were not yet complete. The new last phase of
``segments`` holds the beam ports not ready for 8 µs while the lanes run,
and then steps the delay of every antenna up while its engine works off
the backlog, by 30 samples for antennas 1 to 3 and from below 128 to 130
samples for antenna 0. The new head then lies at least three words before
the old one, with all three words of the window held.

Mutant 21 clocks the register front end on the falling edge of
``core_clk`` in test mode. Its handshake with the master is four-phase, and
its levels reach the core side, which stays on the rising edge, through
two-flop synchronizers. Every access therefore ends with the same result,
at most one ``core_clk`` cycle sooner. The port budgets of the shift mode
(16 ns at the 40 ns period) are met on the falling edge as well.
``reg_req`` has settled 4 ns before it, and ``reg_ack`` changes 20 ns after
the rising edge, within the 24 ns that the output budget leaves. No test
that keeps those budgets can tell the two designs apart. Only the timing
of the shift mode can show the half-cycle paths.

Mutant 25 releases the core domain after 2 ``core_clk`` edges instead of
the 3 of the *Cavansite-MSPA block specification*, section 2.3, because
the first flop of the synchronizer already holds 1 when ``core_rst_n``
rises. In the cycle gained
no unit can change anything that a pin shows later. The lanes are reset
with the core, so no word has been written and no antenna can become valid
at an epoch in that cycle. Such an epoch starts the engines with no valid
antenna, which leaves them stopped with every register at its reset value.
A register access held across the reset is served one cycle sooner, and a
lane side may accept its first sample one lane clock sooner. Both reach the
pins only through synchronizers between asynchronous clocks, and the
specification fixes no cycle for either. This holds for a reset that spans
a rising edge of ``core_clk``. The pulse inside one cycle that ends
``core_reset`` since ``b775b68`` reaches the units for one edge only with
the mutant, and beams 1 and 3 then deliver a wrong sample just after the
pulse (beam 1 at n = 0x9585 in run B10), so the mutant is now caught.

The default draw at ``5ca470d`` (run B7) has the same figures as at
``301ae65``, and run B8 repeated it at ``5935ac1`` with the same
survivors. They are listed below with the test that now catches them or
the reason that none can. At ``b775b68`` the draw catches 29 of 30 and 20
of 20 in control logic (run B9).

.. table:: Survivors of the default draw

   ====== ============================================ ================================================
   Number Mutant                                       Answer
   ====== ============================================ ================================================
   1      ``!running_q`` stuck at 0 in ``start_ev`` of none, see below
          engine 3
   8      ``read_enable`` of delay buffer 3 not reset  ``core_reset``: a ``core_rst_n`` pulse inside
                                                       one ``core_clk`` cycle while engine 1 reads
                                                       antenna 3
   30     bit 7 of ``kk`` of engine 0, antenna 0,      ``segments``: antenna 0 of every engine steps
          stuck at 0                                   its delay from below 128 samples to 130
                                                       under a backlog
   99     ``start_ev`` stuck at 0 in ``flush`` of      ``epochs``: a write of ``ANTENNA_ENABLE`` that
          engine 2 (control logic)                     lands in the cycle of an epoch swaps the valid
                                                       antennas, so every engine restarts while it
                                                       runs
   ====== ============================================ ================================================

Mutant 1 starts the engine at every epoch that keeps no antenna of its
view, whether it runs or not. A stopped engine always has an empty view,
because it stops only when its view becomes empty or at a start with no
valid antenna, and between epochs the view can only lose antennas. The
term ``!running_q`` therefore never decides ``start_ev``, and no test can
catch the mutant.

Mutant 8 lets the read enable of delay buffer 3 follow the crossbar while
the buffer is held in reset. It matters only on the last edge of that
reset, because the next edge passes it on to the read tag. When
``core_rst_n`` is low across a rising edge of ``core_clk``, the engines'
requests are already held low in the cycle before that edge, and both
designs agree. A pulse that falls and rises inside one ``core_clk`` cycle
holds the buffers in reset for two edges only, while the engines, one
register further on, still drive the request of the first of them. The
specification sets no shortest pulse on the reset pins (section 2.2). The
new last phase of ``core_reset`` gives such a pulse 4.273 µs into a lane
run, where engine 1 has a read of antenna 3 on the crossbar at the last
edge of the buffers' reset. The read then returns after the reset as a
response without a request. Engine 2, which receives it, counts one
response too many and drops the first responses of antenna 3 after the
next start, so its beam stalls when antenna 3 takes part at sample 28.
With assertions on, the check R11 of engine 2's buffer reader stops the
run at the stray response first. The position of the pulse was found by
simulating the RTL. The register port change of ``5a35f9e`` moved the
engines' reads against the pulse at 4.261 µs, which then met no read and
let the mutant pass. A sweep of the wait in steps of 1 ns found the read
at the last reset edge for waits of 4.269 to 4.277 µs only, one
``core_clk`` cycle, and the wait was set to its middle. Any change to the
run ahead of the pulse can move the reads again.

Mutant 30 loses bit 7 of the integer delay that the engine uses only to
judge the window advance (``near_q`` and the word shift). A delay that
drifts across a multiple of 128 samples then makes the reader drop a
window that it could have shifted, which costs one fetch and no wrong
sample. A delay step at a segment start across bit 7, by 113 to 129
samples, looks like a step of less than three words instead, and the
window is shifted where it must be dropped. The last phase of ``segments``
now steps antenna 0 of every engine from below 128 samples to 130 while
the window holds all three words.

Mutant 99 leaves out the flush at a start. At a start from a stopped
engine nothing is left to flush, because the stop flushed every stage. An
engine that runs is restarted only when every antenna of its view loses
its valid state in the cycle of the epoch event while another becomes
valid. The new phase of ``epochs`` raises a write of ``ANTENNA_ENABLE``
that swaps antennas 0 and 1 for 2 and 3, and the epoch follows 2
``core_clk`` edges after the ``reg_clk`` edge that takes the request, so
that the write lands in the cycle of the event. The beams are not ready
meanwhile, and the samples that each engine had evaluated ahead must not
appear in front of the new start. A second epoch after the write starts
the engines if the write lands a cycle away, as it may in a gate-level
run, where the test then passes without covering the restart.

Samples issued before a start still leave through the beam FIFO, but the
phase estimator must not add them to the new stream (*Cavansite-MSPA block
specification*, section 5.8). Each sample therefore carries a tag down the
antenna paths, which a start clears, and the estimator takes only tagged
samples. The phase of ``epochs`` after the swap above restarts the engines
at full rate. With the beams not ready, the lanes run 96 samples beyond
those that fill the beam FIFOs. The beams are then made ready, and a
second write of ``ANTENNA_ENABLE`` swaps antennas 2 and 3 back for 0 and 1
at the epoch that follows at once. Each engine is still working off its
backlog, one sample every 2 cycles, and restarts with samples of antennas
2 and 3 in its datapath. The old sections compare those samples as a
prefix, and each beam may deliver at most 48 samples of the backlog, so
that a restart after the end of the backlog fails the run. Antennas 0 and
1 stay unloaded, so ``TRIM_2`` and ``TRIM_3`` of every engine must still
read 0 after 93 more samples. With the tag left off the estimator input
(``.cv_i (cv)``), all eight reads give 0x0018 or 0xFFE8. The unchanged
RTL passes, with 5 samples of the backlog delivered before the restart.

Mutant 93, a survivor of the ``mutants`` check once the tag was added,
takes the tag into ``ces_q`` in the first of a sample's two Y2 cycles
instead of the second. The tag is a level that marks the samples issued
since the last start and moves one stage a cycle, so the two cycles of one
sample can carry different tags only where that level changes, at a start
or at the first issue after it. A start clears ``ces_q`` as well, so a
sample that it cuts is untagged in both designs. The first issue after a
start never has an issue in the cycle before it, because no sample is
issued in the cycle of a start (``flush``) and two issues are at least two
cycles apart (``gap_q``). Both designs therefore give the estimator the
same tag for every sample, and no test can catch the mutant. A copy of the
RTL with the mutant in every engine passed all twelve runs of the bench,
and a copy that kept both tags found them equal on all 177 435 samples
that reached the estimator. At ``ANTENNA_PATHS = 4`` a sample would have a
single Y2 cycle and the mutant would never set the tag, but the design
fixes ``ANTENNA_PATHS`` at 2.

A one-line fault outside the draw, made in a copy of the RTL, passed all
twelve runs of the bench with the earlier cases. It is listed below with the
test that now catches it.

.. table:: One-line faults outside the draw

   ========================== ============================================ ================================================
   Place                      Fault                                        Answer
   ========================== ============================================ ================================================
   ``rtl/mspa_engine.sv:248`` middle carry term of the high half of a new  ``wrap``: a second ``COUNT_LOAD`` to 0xFFFF2B5D,
                              origin taken from ``y_second_q[30:15]``      a start with antenna 3 disabled and its return
                              instead of ``y_second_q[30:16]``             with bits 16 to 30 of every count set, while
                                                                           bits 15 to 30 of each engine's ``O_0`` are not
                                                                           all equal
   ========================== ============================================ ================================================

At a return the high half of the new origin adds ``EC_a``, ``~EC_v`` and
``O_v`` in carry-save form. The fault changes the carry out of bit 16+i
only where bit 16+i is set in both ``EC_a`` and ``EC_v`` and bits 15+i and
16+i of ``O_v`` differ, for some i from 0 to 14. A start adds 0 in place of
``O_v``, so only a return with high count bits can show it. The new
phases of ``wrap`` set ``START_TIME`` of engines 0 to 3 to 0x55550000,
0x00010000, 0xC0000000 and 0x12345678, and the generator stops with an
error if any engine misses the condition. With the fault, ``ORIGIN_3`` of
engine 0 reads 0xFFFE2BD6 instead of 0xAAAA2BD6, every engine's
``ORIGIN_3`` is wrong, and beams 1 and 3 deliver wrong samples after the
return. The RTL as it stands passes.

11 Integration tables
=====================

``scripts/integration_tables.py`` writes the generated tables of the
integration notes (``make integration-tables RUN=NAME``). It is not one of
the seven checks of ``scripts/own_checks.sh``, but the notes are only as
right as its reading. It therefore stops with exit status 1 and a message,
and writes nothing, on a missing input, a missing report section or a line
that it cannot parse. A check report older than a view it reads stops it
as well, because the view was then rebuilt after ``make handoff-check``.
The Liberty reports must also be newer than ``constraints/mspa_top.func.sdc``,
from which the flat sessions took their constraints, and each SDC report
newer than the figures that ``make handoff`` left in ``build/top/handoff_sdc``.
A report that names another SDC file, mode or corner than its own stops it,
and so do shift SDC files whose ``core_clk`` periods differ between corners.

Its inputs are listed below.

.. table:: Inputs of the integration tables

   ================================================ ====================================================
   Input                                            Read for
   ================================================ ====================================================
   ``build/handoff/mspa_top.lef``                   outline, signal pins, port groups, supply pins
   ``build/handoff/*.lib``                          clock tree arcs of every clock, both modes
   ``build/handoff/*.v``                            scan chains, traced back from each ``scan_out``
   ``build/handoff/mspa_top_<corner>.shift.sdc``    shift period, the same at every corner
   ``build/handoff/check/*.rpt``                    views as read, Liberty against flat timing, each SDC
                                                    file read alone against the session that wrote it
   ``build/own/logs/flat_timing.log``               ``core_clk`` insertion from the pin
   sign-off ``report.json``, both levels            verdicts, clock arrival and skew, static drop
   ================================================ ====================================================

The top's report is taken from ``build/signoff_release`` when the release
run wrote one, and from ``build/signoff`` otherwise. The target prints the
choice. The engine's report is always that of ``build/signoff``.

The script was seen to fail on each of the bad inputs below. Each was a
folder of links to the hand-off views of run MS7 and their check reports,
with one file left out or replaced. The engine netlist with a broken chain
was written by ``scripts/bad_inputs.py break-chain``.

.. table:: Integration tables on bad inputs, run MS7

   ======================================== ===========================================================================================
   Input                                    Message
   ======================================== ===========================================================================================
   no ``mspa_top.lef``                      ``missing .../mspa_top.lef``
   ``lib_slow.rpt`` cut after 14 lines      ``.../lib_slow.rpt has no problems section``
   ``lib_slow.rpt``, one difference removed ``unparsed port group line 'scan out ... 6.452 4.987'``
   engine netlist, one ``SCD`` tied low     ``chain of scan_out[0] ends at av_q[0]$_SDFF_PP0_, whose input is tied to 1'b0``
   a fresh copy of ``mspa_top.lef``         ``.../lef.rpt is older than the views it reads, so make handoff-check must run again``
   ======================================== ===========================================================================================

The whole script has not yet run on a hand-off with an SDC file for each
mode and corner. Its reading of the six SDC reports and of the shift period
was run alone, on the SDC files and reports that ``make handoff`` and
``make handoff-check`` wrote for the synthesized top with stub engine views.
The inputs were a folder of links with one file left out or replaced. All
six reports and a 40 ns shift period were read, and the script stopped on
each of the bad inputs below.

.. table:: SDC reports and shift period on bad inputs, synthesized top

   ================================================ ========================================================================================
   Input                                            Message
   ================================================ ========================================================================================
   no ``sdc_shift_typ.rpt``                         ``missing .../sdc_shift_typ.rpt``
   ``sdc_func_fast.rpt`` older than its SDC file    ``.../sdc_func_fast.rpt is older than the views it reads, so make handoff-check must run again``
   ``sdc_func_typ.rpt`` older than its figures      ``.../sdc_func_typ.rpt is older than the views it reads, so make handoff-check must run again``
   ``sdc_func_typ.rpt`` as ``sdc_func_slow.rpt``    ``.../sdc_func_slow.rpt reads .../mspa_top_typ.func.sdc, not .../mspa_top_slow.func.sdc``
   the same, its ``SDC`` line naming the slow file  ``.../sdc_func_slow.rpt is the report of mode func, corner typ``
   ``sdc_shift_slow.rpt`` without its clock list    ``.../sdc_shift_slow.rpt has no list of the clocks written``
   ``mspa_top_fast.shift.sdc`` at 20 ns             ``the shift SDC files give core_clk periods of 40 ns (slow), 40 ns (typ), 20 ns (fast)``
   ``mspa_top_typ.shift.sdc`` without its clock     ``.../mspa_top_typ.shift.sdc has 0 core_clk periods, one expected``
   ================================================ ========================================================================================

A failed report, that of the functional SDC at the slow corner with
``test_mode`` left free, gave the row ``FAIL, 33 problems`` and a sentence
with its first problem (``test_mode held at free, 0 expected in func``).

12 Filter cones
===============

Each antenna path of the engine has a fractional-delay filter
(``mspa_fd_filter``). Its X stage loads the samples into ``x_q`` and row
``u_i`` of ``FILTER_COEF`` into the coefficients ``h_q``. Its F1 stage
registers bits 12 to 4 of ``acc_i`` in ``fi_q`` and of ``acc_q`` in ``fq_q``.
``acc_i`` is 8 plus the sum over the four taps of ``h_q[j]`` times the signed
I nibble ``xi[j]`` of ``x_q``, and ``acc_q`` is formed in the same way from
the Q nibbles. The table is written into ``rtl/mspa_tables_pkg.sv`` by
``model/mspa_tables.py``.

In run MS15, sign-off's ``rtl`` check read the 18 registers ``fi_q`` and
``fq_q`` of path 1 (``g_path[1].u_filter``) as differing from the RTL, on the
synthesized and the final netlist alike, while those of path 0 passed.
``scripts/filter_cones.py`` stands in for that check on these registers of
both paths until sign-off proves them. It uses none of sign-off's checks.

For each path the script cuts the cone from the functional data pin (``D``)
of every ``fi_q`` and ``fq_q`` flip-flop back to flip-flop outputs, so the
scan multiplexer of the final netlist's flip-flops is not part of it. The
cone must start from the path's own ``x_q`` and ``h_q`` flip-flops only. The
cone of ``fi_q`` may read I bits of ``x_q`` only, and that of ``fq_q`` Q bits
only. Each gate is then evaluated from its function in the cell Liberty, on
packed bit vectors, for every row of the table and every 16-bit value of the
four I nibbles, which the four Q nibbles take at the same time. Because the
two cones read separate nibbles, each register sees all 4,194,304 cases, and
every bit must equal the arithmetic above.

Synthesis keeps 26 of the 40 coefficient bits. Three bits are 0 in every
row. Bits 9 to 4 of taps 0 and 3 are equal in every row and share one
flip-flop, whose instance is named ``h_q[3][8]`` and whose output net is named
``h_q[0][4]``. The script does not rely on this. For each row, every ``h_q``
flip-flop is loaded with the table column of the bits that its instance name
and the names of its output net give, and the path fails if those bits differ
in any row. The arithmetic uses the whole row, so a dropped or shared bit that
the table does not allow shows as a difference.

The table is taken from ``model/mspa_tables.py``, and the check fails if
``rtl/mspa_tables_pkg.sv`` is not what that script writes. It also fails on
a missing input file, a cell type that no Liberty describes and a Liberty
function that it cannot read. The default inputs are the engine's final
netlist and the slow Liberty of the platform's cells
(``sg13g2_stdcell_slow_1p08V_125C.lib``). The results on run MS15 are listed
below. Reading the netlist with Yosys takes most of the run time, and the
cones of one path are evaluated in about 1 s.

.. table:: Filter cones, run MS15

   ===================================== ================== ================== ========
   Engine netlist                        Path 0             Path 1             Run time
   ===================================== ================== ================== ========
   final (``eco/6_final.v``)             pass, 1,744 gates  pass, 1,780 gates  14.1 s
   synthesized (``base/1_2_yosys.v``)    pass, 1,973 gates  pass, 2,024 gates  13.7 s
   ===================================== ================== ================== ========

In both netlists the cones of each path start from 32 ``x_q`` and 26 ``h_q``
flip-flops.

The check was seen to fail on each of the bad inputs below. Each is a copy
of the final netlist of run MS15 with one change in the cones of path 1, or a
copy of the Liberty or of the RTL package. Path 0 passed on every netlist copy.

.. table:: Filter cones on bad inputs, run MS15

   ====================================================== =================================================================================
   Input                                                  Line
   ====================================================== =================================================================================
   ``_40865_`` (``acc_i[5]``) an ``or2`` for an ``xor2``  ``path 1: fi_q[1] differs from the RTL in row 0 for 32768 of 65536 samples,
                                                          first x_q = 0x00008800``
   the inverter ``_40640_`` of ``x_q[5]`` made a buffer   ``path 1: fi_q[0] differs from the RTL in row 1 for 8192 of 65536 samples,
                                                          first x_q = 0x00000077``
   ``_40865_`` reading ``g_path[0].u_filter.x_q[3]``      ``path 1: fi_q fans in from g_path[0].u_filter.x_q[3]$_DFF_P_``
   the shared flip-flop's net renamed ``h_q[1][9]``       ``path 1: g_path[1].u_filter.h_q[3][8]$_SDFF_PP1_ holds h_q bits
                                                          [(1, 9), (3, 8)], which differ in the table``
   ``_40865_`` of the unknown type ``sg13g2_xor9_1``      ``cells: no Liberty describes _40865_ (sg13g2_xor9_1)``, and
                                                          ``path 1: net g_path[1].u_filter.acc_i[5] has no driver``
   Liberty with ``(A%B)`` as the ``xor2`` function        ``sg13g2_xor2_1 pin X has an unknown function '(A%B)'``, both paths
   package with the first coefficient of row 1 at -2      ``table: .../rtl/mspa_tables_pkg.sv is not what .../model/mspa_tables.py writes``
   ====================================================== =================================================================================

The script checks the F1 stage only. The loading of ``h_q`` from ``u_i`` in
the X stage and the F2 stage are not checked here. The same table change made
in a copy of ``model/mspa_tables.py``, with the package written again, passed
on the final netlist, because the F1 cones multiply and add whatever the kept
flip-flops hold. The table only decides which bits must be constant or
shared. The ``x_q`` bits are known by their instance names, and the filter
arithmetic is written into the script, so a change of ``mspa_fd_filter`` must
be carried into it as well.

13 Strict antenna ratios
========================

The kit's antenna deck passes a net as soon as any diode joins it, on
whichever metal. A diode that the router reaches only through a higher layer
than the long wire therefore hides the ratio of the lower layers. At the top
such nets run into the engines, whose abstract has no antenna values, so
sign-off's ``antenna`` check does not judge them either.

``scripts/strict_antenna.py`` writes a copy of the kit's ``antenna.drc``
under ``build/own/strict_antenna`` in which a diode counts at a layer only
when the metal up to that layer joins it to the gate, and the relief for
protected gates is dropped. It runs the copy with KLayout on the final GDS of
each level (the engine's and the top's, side by side, 4 threads each) and
reads the reports. Every gate over the cumulative metal rule (``Ant.b``, 200)
is printed with the first layer over it and its worst ratio. A ratio up to
220 may stand, because this measure counts more metal than the rule's, and
such gates are printed as ``NOTE``. A gate over 220, or any marker of another
rule, fails its layout. A deck that stops, runs over its time limit (2 h) or
writes a report without the deck's last rules fails as well.

The check was seen to fail on a bad input. ``scripts/antenna_sample.py``
draws one gate of 0.13 µm² on 997 µm² of Metal1, and with ``--diode`` joins a
diffusion of 1 µm² to the same wire::

    FAIL antenna_sample: gate in antenna_sample at polygon: (0.435,0;0.435,1;0.565,1;0.565,0), Ant.b_Metal1 7669.23 against 200, worst 7669.23
    antenna_sample: 1 gates over the cumulative metal rule, 0 other markers
    strict_antenna: 0 of 1 items passed

With the diode the same command printed ``strict_antenna: 1 of 1 items
passed``, and with a GDS path that does not exist it failed before any deck
ran.

In run MS18 the check ran inside ``make signoff`` on both GDS files side
by side and passed. The gates over the rule, printed as ``NOTE``, are two
gates of one net inside the engine at 200.12 and, in the top's GDS, two
gates each of two top nets at 202.94 and 200.37, all on Metal4. The deck
took 57.6 minutes on the top at 4 threads (*Run MS18*, section 6).
