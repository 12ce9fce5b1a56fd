.. ===========================================================================
.. bench_mutants.rst -- first-cycle, test-mode and phase tests, mutant draws
.. ===========================================================================

==========================================
Testbench and mutant draws
==========================================

1 Cause
=======

The second draw of mutants on the top (``--seed 2``, commit ``0915555``)
caught 24 of 30 over all modules, below the bar of 26. Its control part
passed. Sign-off reported the survivors as follows:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 999 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 14 (all): rtl/mspa_poly_eval.sv:31: u_engine3.g_poly[2].u_poly.g_poly[1].b0[7] stuck at 0 in 'a[i] ^ b[i]'
           note: survivor 16 (all): rtl/mspa_sync.sv:17: u_regport.u_busy_sync.meta stuck at 0
           note: survivor 19 (all): rtl/mspa_lane_fifo.sv:112: the value after 'ready <= 1'b0;' stuck at 1, in the logic of u_lane_fifo1.lane_reset_seen
           note: survivor 21 (all): rtl/mspa_clock_mux.sv:13: u_engine0.u_mt.test_mode_i stuck at 0 at pin S of u_lane_rx0.u_clock_mux.u_mux2
           note: survivor 23 (all): rtl/mspa_sram_256x32.sv:19: u_engine2.u_mt.u_sram.men_i stuck at 1 at pin A_MEN of u_engine2.u_mt.u_sram.u_mem
           note: survivor 25 (all): rtl/mspa_reset_sync.sv:13: u_regport.u_reset_sync.meta stuck at 1

Two of them belong to open questions of the testbench. The bench held
``test_mode`` and ``scan_en`` at 0, so nothing in it depended on the clock
muxes or on the gating of the model table's ``A_MEN`` (survivors 21 and
23). The register front end's busy hold-off (review finding R8, survivor 16)
never acted, because the front end's own restart after its reset lasts 3
``reg_clk`` cycles (at least 200 ns from taking a request to taking the
next), while the longest engine access seen in ``reg_reset`` held the core
side for 77 ns, and a fetch in front of it adds at most 7 core cycles.

The third draw (``--seed 3``) met the bar with no margin at ``96ceae5``.
At ``a853157`` it still caught 27 of 30 (run B5), and sign-off reported
the survivors as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1381 s
           note: survivor 21 (all): rtl/mspa_clock_mux.sv:13: u_engine0.u_reader.g_win_ant[0].g_win_word[0].u_cg.clk_i inverted at pin A1 of u_regport.u_clock_mux.u_mux2
           note: survivor 25 (all): rtl/mspa_reset_sync.sv:13: u_core_reset_sync.meta is never reset
           note: survivor 31 (all): rtl/mspa_engine.sv:838: u_engine1.g_m.g_ant[3].near_q stuck at 1

Survivor 31 tells the buffer reader that the next head sample starts
within the window, so that the window is shifted instead of dropped. It
matters only where a delay step moves the head out of the window while
the window holds the words past the head. In ``segments`` the step of engine 1, antenna 3 came while
that antenna paced its engine, where the words past the head were not yet
complete.

Run B8 repeated the default draw at ``5935ac1``, whose RTL and bench are
those of ``5ca470d``, and found the same four survivors as B7:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1309 s
           note: survivor 1 (all): rtl/mspa_engine.sv:133: '!running_q' stuck at 0, in the logic of u_engine3.start_ev
           note: survivor 8 (all): rtl/mspa_delay_buffer.sv:37: u_delay_buffer3.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_delay_buffer3.read_enable
           note: survivor 30 (all): rtl/mspa_engine.sv:558: u_engine0.g_d1[0].kk[7] stuck at 0 (Yosys's $mux, pin Y, bit 7 of 13)
           note: survivor 99 (control): rtl/mspa_engine.sv:137: u_engine2.start_ev stuck at 0 in 'start_ev || (running_q && !running_d)', in the logic of u_engine2.flush

Survivor 1 is equivalent. The other three need a case that the bench did
not have. Survivor 30 needs a delay step across bit 7 of ``k`` by 113 to
129 samples, and every step in ``segments`` was 30 samples. Survivor 99
needs an engine restarted while it runs, which happens only when every
antenna of its view loses its valid state in the cycle of the epoch event.
Survivor 8 needs a core reset so short that the engines still drive a read
in the last cycle in which the delay buffers are held in reset, which no
reset of the bench was.

2 Fix
=====

The bench drives ``test_mode`` and ``scan_en``, and a request can be raised
at once, in the ``reg_clk`` cycle that releases ``reg_rst_n``. Three tests
were added or changed, and after ``35165f6`` a fourth.

- ``lane_overflow`` (``core_clk`` at 40 ns) resets the register domain under
  a pending engine table write and a pending table read, and raises a
  TIMEOUT write and an ID read at once. At this clock an engine access
  outlasts the front end's restart. ``reg_reset`` raises its first access
  after each reset at once as well.
- ``test_mode`` (new run, ``core_clk`` at 40 ns, the shift clock) writes a
  table word of each engine while ``test_mode`` is 1 and reads the words
  back unchanged in functional mode. With every lane paused, the sample
  counts must stay in functional mode and move while ``test_mode`` is 1.
  The ``reg_clk`` pin is stopped while ``test_mode`` is 1, so the accesses
  there complete only through the register port's clock mux.
  ``scan_en`` stays low, because in a netlist a shift would scramble the
  control state that the reads after it depend on, and a flop of the table's
  enable left high by the shift would write the table as ``test_mode``
  falls. The specification asks for the table to be loaded again after a
  scan test.
- ``workload`` starts antenna 2 of engine 3 one step of ``c0`` below a
  boundary of the rotator's table index, with no phase rate and a phase
  curve of 2^-50 turn per sample squared, so the index turns over near
  sample 727 of the segment. An error in the low slice of the accumulator
  delays the turn.
- ``segments`` ends with a phase in which the beam
  ports are held not ready for 8 µs while the lanes run, so every engine
  falls behind by up to 400 samples. While it works off that backlog,
  every antenna of every engine steps its delay up by 30 samples, at start
  samples 61 apart. Each window then holds all three words at the step,
  and the new head lies three or four words before the old one. The slot
  of engine 1 that waits half the count range ahead is disarmed first, to
  free it. The run grew from 286 to 361 µs of simulated time.

For the default draw, three tests were extended at ``b775b68``, and the
bench gained two script operations. An epoch record can now be timed in
``core_clk`` edges from the ``reg_clk`` edge that takes a pending request,
and PULSE drops ``core_rst_n`` for a few nanoseconds between two rising
edges of ``core_clk``.

- ``segments`` steps antenna 0 of every engine from below 128 samples to
  130 in its last phase, and antennas 1 to 3 by 30 samples as before.
- ``epochs`` gains the phase "valid antennas swapped at an epoch". With
  antennas 2 and 3 disabled and the beam ports not ready, a write of
  ``ANTENNA_ENABLE`` = 0xC is raised, and the epoch follows 2 ``core_clk``
  edges after the ``reg_clk`` edge that takes it, so that the write lands in
  the cycle of the epoch event. A second epoch follows the write. The new
  sections start at ``START_TIME`` with antennas 2 and 3 unloaded, so their
  samples are 0 and any sample left from the old run shows.
- ``core_reset`` gains the phases "core reset pulse inside one cycle" and
  "antenna 3 loaded again after the pulse". A 4 ns pulse falls 4.261 µs
  into a lane run, where engine 1 has a read of antenna 3 on the crossbar.
  The table keeps its words through the reset, so antenna 3 of each engine
  is loaded again by a new start sample (16) and an arm.

The position of the pulse and the epoch's 2 edges were found by
simulating the RTL with displays on the request of delay buffer 3 and on
the restart of the engines, in a private copy. The run ``epochs`` grew from
332 to 354 µs of simulated time and ``core_reset`` from 207 to 239 µs.

3 Bad inputs
============

Each test was seen to fail on a private copy of the RTL outside the
repository, built and run with sign-off's Verilator command line. The
mutants of the draws were run on each draw's own mutated bench with the
new cases.

.. table:: Tests on bad copies of the RTL

   ============================================== ================= ==============================================
   Copy                                           Run               Result
   ============================================== ================= ==============================================
   ``accept`` without ``!busy_seen`` and          ``lane_overflow`` fails: TIMEOUT 0x400 against 0xA5A, ID
   ``!acknowledge_seen`` (R8)                                       0x2468ACE1 against 0x4D535041
   ``u_busy_sync`` input tied low (survivor 16)   ``lane_overflow`` fails the same two checks
   ``ram_men`` without ``~test_mode_i``           ``test_mode``     fails: all four table words read back inverted
   ``A_MEN`` tied high (survivor 23)              ``test_mode``     fails the same four checks
   lane 0 clock mux select tied low (survivor 21) ``test_mode``     fails: SAMPLE_COUNT_0 stays at 0x64
   register port clock mux select tied low        ``test_mode``     fails: no reg_ack for the accesses in test mode
   mutant 14 of the draw                          ``workload``      fails: beam 3 from sample 744 (n = 0x335)
   mutant 14 of the third draw                    ``core_reset``    fails: engine 0 STATUS 0x40 against 0
   ``near_q`` of engine 1, antenna 3 tied high    ``segments``      fails: beam 1 from sample 4622 (n = 0x150E),
   (survivor 31 of the third draw)                                  the first sample of that antenna's step
   ``near_q`` tied high for one engine and        ``segments``      fails for each of the 16 pairs, at the first
   antenna at a time                                                sample of that antenna's step
   bit 7 of ``kk`` of engine 0, antenna 0, held   ``segments``      fails: beam 0 from sample 4444 (n = 0x115C),
   at 0 (survivor 30)                                               then stalls at sample 4446
   ``flush`` of engine 2 without ``start_ev``     ``epochs``        fails: beam 2 sample 1 of the new section
   (survivor 99)                                                    (-9, -1) against (0, 0), and 2 samples too many
   ``read_enable`` of delay buffer 3 following    ``core_reset``    fails: R11 assertion in engine 2, response
   the crossbar in reset (survivor 8)                               without a request, at 190416 ns
   mutants 30, 99 and 8 of the default draw       ``segments``,     fail as above; mutant 8 without the assertion:
                                                  ``epochs``,       beam 2 stalls at sample 28 of 397
                                                  ``core_reset``
   ============================================== ================= ==============================================

With the bench of ``0915555``, ``reg_reset``, ``core_reset`` and
``workload`` passed on the first copy.
With the cases of ``a853157``, ``segments`` passed on the copy with
``near_q`` of engine 1, antenna 3 tied high. The new ``segments`` passed
on the RTL. The copy for ``near_q`` ORs a 1 into the engine's
``adv_near``, for the engine and antennas chosen by plusargs.

The copies for survivors 30, 99 and 8 apply the mutant to the one
instance that the draw names, through a parameter set at that instance
only. The draw's own mutants ran on B8's mutated netlist, built again with
the new bench (``+signoff_mutant=N``). Its unmutated selection passes
``core_reset``, and mutant 1 passes ``epochs``. The netlist has no
assertions, so mutant 8 shows there as the stall of beam 2.

4 Results
=========

The draws before and after the change are compared below.

.. table:: Mutant draws of mspa_top

   ============ ============ ============= =============== ============== =============
   Draw         Commit       All modules   Control logic   Bench items    Beam rate
   ============ ============ ============= =============== ============== =============
   seed 2       ``0915555``  24 of 30      20 of 20        19 of 19       58.75 MS/s
   seed 2       ``5485c6f``  28 of 30      20 of 20        20 of 20       58.75 MS/s
   seed 3       ``96ceae5``  26 of 30      20 of 20        20 of 20       58.75 MS/s
   seed 2       ``35165f6``  28 of 30      20 of 20        20 of 20       58.75 MS/s
   seed 3       ``35165f6``  27 of 30      20 of 20        --             --
   seed 3       ``a853157``  27 of 30      20 of 20        20 of 20       58.75 MS/s
   seed 3       ``5ca470d``  28 of 30      20 of 20        20 of 20       58.75 MS/s
   default      ``5ca470d``  27 of 30      19 of 20        20 of 20       58.75 MS/s
   default      ``5935ac1``  27 of 30      19 of 20        20 of 20       58.75 MS/s
   default      ``b775b68``  29 of 30      20 of 20        20 of 20       58.75 MS/s
   seed 3       ``b775b68``  29 of 30      20 of 20        20 of 20       58.75 MS/s
   ============ ============ ============= =============== ============== =============

The two survivors that remain in the second draw have their reasons in the
document of the own checks (*Cavansite-MSPA own checks*, section 10).

The third draw met the bar of 26 with no margin. Its four survivors are
listed in the same section. Mutant 14, the reset value of a fetched flag
of the segment controller, is now caught by ``core_reset``, which leaves
antenna 2 of engine 0 unarmed after the reset, so that its old slot would
be found late. Runs B3 and B4 repeated both draws on the final bench. The
bench took 214 s in B1 and 208 s in B2, against 193 s before the change
(B3 ran on one thread beside B4 and took 414 s).

Run B5 repeated the third draw at ``a853157`` and found the same three
survivors. With the new phase of ``segments``, run B6 catches 28 of 30 in
that draw. Survivors 21 and 25 have their reasons in section 10 of the
own-checks document, as no test at the specified clocks can catch them.
Run B7 made the default draw on the same bench, with 90 % over all modules
and 95 % in control logic, as at ``301ae65``. Its survivors were reported
as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2872 s
           note: survivor 1 (all): rtl/mspa_engine.sv:133: '!running_q' stuck at 0, in the logic of u_engine3.start_ev
           note: survivor 8 (all): rtl/mspa_delay_buffer.sv:37: u_delay_buffer3.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_delay_buffer3.read_enable
           note: survivor 30 (all): rtl/mspa_engine.sv:558: u_engine0.g_d1[0].kk[7] stuck at 0 (Yosys's $mux, pin Y, bit 7 of 13)
           note: survivor 99 (control): rtl/mspa_engine.sv:137: u_engine2.start_ev stuck at 0 in 'start_ev || (running_q && !running_d)', in the logic of u_engine2.flush

Each of the four also passes the ``segments`` cases of ``a853157`` on B7's
mutated bench, so none of them comes from the new phase. The bench runs
took 46 s in all in B5, and 57 s in B6 and 43 s in B7, which ran at the
same time on one thread each.

Runs B9 and B10 ran the default and the third draw at ``b775b68`` at the
same time on one thread each. Sign-off reported:

.. code-block:: text

   B9   PASS  bench        20 of 20 items passed, 594 s
                note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
        PASS  mutants      2 of 2 items passed, 2340 s
                note: survivor 1 (all): rtl/mspa_engine.sv:133: '!running_q' stuck at 0, in the logic of u_engine3.start_ev
   B10  PASS  mutants      2 of 2 items passed, 2342 s
                note: survivor 21 (all): rtl/mspa_clock_mux.sv:13: u_engine0.u_reader.g_win_ant[0].g_win_word[0].u_cg.clk_i inverted at pin A1 of u_regport.u_clock_mux.u_mux2

In B9, mutant 8 was caught by ``core_reset``, 30 by ``segments`` and 99
by ``epochs``. In B10, mutant 25 of the third draw, the core reset
synchronizer's first flop never reset, is now caught by ``core_reset`` as
well. With that flop left at 1, the pulse inside one cycle reaches the
units for one edge only, and beams 1 and 3 deliver a wrong sample just
after it (beam 1 at n = 0x9585, (64, -38) against (48, -13)). The reason
written for it before holds only for a reset across a rising edge of
``core_clk``, and section 10 of the own-checks document now says so.
Coverage passed 3 of 3 items in both runs, with the same 5 uncovered
points as in B8.

5 Not checked
=============

The reasons given for survivor 1 of the default draw and survivor 21 of
the third draw come from the RTL and the specification, and no copy was
built for them beyond the draw's own. The model's self-tests passed at
``b775b68`` (``python3 -m pytest -q model``, 41 passed).

The pulse inside one cycle was placed by a search over 45 positions, 9 ns
apart, from 4.000 to 4.396 µs into the lane run, on a copy of the RTL with
displays added. At 5 of them (4.081, 4.099 and 4.108 µs, and 4.180 and
4.198 µs) the unchanged RTL ends ``core_reset`` with a lane overflow bit of
``STATUS`` set (0x2 and 0x8), which the specification does not provide for
after a core reset. Section 6 traces its cause. The chosen 4.261 µs has
clean positions for at least two cycles on each side. The phases of
``epochs`` and ``core_reset`` rest on timing found in simulation, and
cover their mutants only while the write and the read fall in those
cycles. In a gate-level run the epoch's second pulse keeps the test
passing if the write lands a cycle away.

The bench was not run on the netlists (``gatesim``), so the new runs have
not been seen on the synthesized or final netlist. The runs at 40 ns use
a core clock below its specified rate, so the R8 test rests on that
clock ratio.

6 Overflow bit after a short core reset
=======================================

6.1 Cause
---------

Both reset domains that the pulse reaches take it. ``u_core_reset_sync``
clears ``core_reset_n`` at once, and through ``lane_fifo_rst_n`` the core
side of each lane FIFO clears ``ready``, ``read_binary`` and ``read_gray``
on the second ``core_clk`` edge after the pin falls. The lane reset
synchronizers ``u_lane_rx0`` to ``u_lane_rx3`` (``u_reset_sync``, on
``lane_rst_n`` AND ``core_rst_n``) clear ``lane_reset_n`` at once as well,
but release it on the second ``lane_clock`` edge after the pin rises. The
lane side's write pointer and ``overflow_toggle`` can therefore be reset
on two lane edges only, and the first of them can come before the core
side has cleared anything.

The lane side sees the core side through two synchronizers that have no
reset, ``u_lane_rx*.u_ready_sync`` (``ready_seen``) and
``u_lane_fifo*.u_read_pointer_sync`` (``read_gray_seen``). When the first
``lane_clock`` edge after the pin rises comes before the ``core_clk`` edge
that clears ``ready``, the first stage of each takes the value from before
the pulse. In its first cycle out of reset the lane side then pairs its
new write pointer of 0 with the old read pointer and still sees the core
side ready. An old read pointer of 8 (Gray 1100) makes ``full`` true, so
that edge counts a dropped sample and flips ``overflow_toggle``. The
toggle leaves ``u_regport.u_overflow_sync`` two ``core_clk`` edges later.
By then the core side has seen the lane side in reset and out again
(``lane_up_seen``) and has raised ``ready``, so the ``lane_ready`` term of
``status_set``, which is there to hide toggles from a lane reset, lets it
through and ``STATUS`` bit K is set.

The displays of lane 1 at 4.081 µs show the sequence below (times in ns,
values after each edge). The pin is low from 190169.715 to 190173.715.

.. code-block:: text

   190177.226  core_clk   lane_fifo_rst_n 0, FIFO 1 ready 1, read pointer 8
   190179.501  lane_clk1  lane_reset_n 0, meta 1, write pointer 0
   190185.736  core_clk   FIFO 1 ready 0, read pointer 0
   190199.501  lane_clk1  lane_reset_n 1, ready_seen 1, read_gray_seen 1100, full 1
   190219.501  lane_clk1  overflow_toggle 1, ready_seen 0
   190219.776  core_clk   FIFO 1 ready 1
   190228.286  core_clk   overflow_seen 0010
   190236.796  core_clk   STATUS 0x02

No sample is lost or misplaced. The core side holds its read pointer on
the synchronized write pointer until ``ready`` rises again, so the sample
counted as dropped would have been discarded anyway. The bit alone is
wrong.

6.2 Positions
-------------

The bit is set when the first ``lane_clock`` edge after the pin rises
falls before the ``core_clk`` edge that clears ``ready`` and the read
pointer of a lane is 8 on that edge. The bench drops the pin 1 ns after a
``core_clk`` edge, so that clear comes 16.02 ns after the fall. The first
condition holds at 27 of the 45 positions, and the second for one lane
cycle in 16 of each lane. In ``core_reset`` the four lanes resume together
after each pause, so they share one edge and differ only in their read
pointers. These two conditions predict the result at all 45 positions. The
positions around the five that fail are listed in the table below, with
times from the fall of the pin.

.. table:: Pulse positions in the lane run of core_reset

   ========== ============================ ===================== ==========
   Position   First lane edge after rise   Read pointers taken   STATUS
              (clear at 16.02 ns)          (lanes 0 to 3)
   ========== ============================ ===================== ==========
   4.072 µs   18.30 ns                     none                  0
   4.081 µs   9.79 ns                      1, 8, 4, 3            0x2
   4.090 µs   21.28 ns                     none                  0
   4.099 µs   12.77 ns                     1, 8, 4, 3            0x2
   4.108 µs   4.26 ns                      1, 8, 4, 3            0x2
   4.117 µs   15.75 ns                     2, 9, 5, 4            0
   4.180 µs   7.67 ns                      6, 13, 9, 8           0x8
   4.189 µs   19.16 ns                     none                  0
   4.198 µs   10.65 ns                     6, 13, 9, 8           0x8
   4.207 µs   22.14 ns                     none                  0
   4.261 µs   11.08 ns                     9, 0, 12, 11          0
   ========== ============================ ===================== ==========

A longer pulse moves the first lane edge after its rise past the clear.
With widths of 2 to 14, 16 and 17 ns at the five failing positions, the
bit was set exactly while the width was below the time in the table (up
to 9 ns at 4.081 µs, 12 ns at 4.099 µs, 4 ns at 4.108 µs, 7 ns at
4.180 µs and 10 ns at 4.198 µs). In the RTL a ``core_rst_n`` pulse of
at least two ``core_clk`` periods (17.02 ns) cannot set the bit at any
phase.

A short ``lane_rst_n`` pulse takes the same path. The core side then drops
``ready`` on the first ``core_clk`` edge after ``lane_rst_sync_n`` falls
and keeps its read pointer, so the window is at most one ``core_clk``
period wide. A 4 ns pulse on that pin at the same 45 positions set bit 1
at 4.108 µs.

6.3 Assessment and proposed fix
-------------------------------

This is a design hazard, not a pulse too narrow for the synchronizers. The
lane side's release is timed from the rise of the pin on its own clock,
while the core side's reset takes effect two ``core_clk`` edges after the
fall, and the two synchronizers that carry the core side's state into the
lane domain are not reset with it. The core side of the FIFO never pairs
its read pointer with a write pointer from before a reset, but the lane
side has no such guard. The specification (section 2.3) lets the lane side
accept samples only once it has seen the core side ready through its
synchronizer, and here it acts on a ready from before the reset.

The RTL is unchanged, and the fix is a proposal only. The lane side's
ready synchronizer ``u_lane_rx*.u_ready_sync`` would be cleared by
``lane_reset_n``, so that ``ready_seen`` is 0 while the lane side is in
reset and rises only on a ready that the core side raises after it. The
first lane cycle out of reset then neither writes nor counts an overflow,
and when ``ready_seen`` rises, ``read_gray_seen`` already carries the
pointer that the core side set while it was not ready, as after a long
reset. ``mspa_sync`` has no reset input, so the change needs a variant of
it with a synchronous clear. The read pointer synchronizer can stay as it
is. A shortest low time of two ``core_clk`` periods on ``core_rst_n`` in
the specification would also avoid the bit, but it would put the pulse of
``core_reset`` that catches mutant 8 outside the specification and would
still leave ``lane_rst_n`` open.

On a copy of the RTL with that change, the 45 positions, the 70 runs of
other widths and the 45 ``lane_rst_n`` pulses all left ``STATUS`` at 0,
and the 12 runs of the bench list passed, ``lane_overflow`` with its
``STATUS`` reads of 0xF and 0xA among them.

6.4 What was simulated
----------------------

Every run used Verilator 5.046 (``--binary --timing``, timescale
1 ns / 1 ps) with the PDK's Verilog models of the standard cells and the
two SRAMs, on copies of the RTL, bench and cases of ``212ceb2`` outside
the repository. Those files are the same as at ``b775b68``. The runs are
listed in the table below.

.. table:: Runs of the trace

   ============================================ ======== ==================================================
   Copy and runs                                Runs     Result
   ============================================ ======== ==================================================
   RTL, ``core_reset``, 4 ns pulse at 4.000 to  45       5 fail as in section 5, on ``STATUS`` alone
   4.396 µs in steps of 9 ns
   RTL with displays, the same positions        45       the edges and pointers of section 6.2
   RTL, widths 2 to 14, 16 and 17 ns at the     75       bit set exactly below the times of section 6.2
   five failing positions
   RTL with displays, 4 ns ``lane_rst_n``       45       bit 1 at 4.108 µs only (``STATUS`` read from the
   pulse at the same positions                           displays, as the rest of the case expects a
                                                         core reset and fails)
   RTL, the 12 runs of the bench list           12       all pass
   Proposed fix, the 45 positions, the other    172      ``STATUS`` 0 after every pulse, bench passes
   70 widths, the 45 ``lane_rst_n`` pulses
   (with displays) and the bench list
   ============================================ ======== ==================================================

Icarus Verilog 13 does not compile the RTL (packed and unpacked array
parameters), so no second simulator was used. The netlists were not
simulated, metastability is not modelled, and ``signoff`` was not run. The
bench drops the pin 1 ns after a ``core_clk`` edge with the four lanes in
phase, so other phases of the pin and of the lanes were covered by the
timing argument above and not by runs. The mutant draws were not repeated
on the copy with the fix.
