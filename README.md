# Cavansite-MSPA

Cavansite-MSPA is the beam combiner of a deep-space ground array. It takes
four antennas, each sent by its digitizer as 4-bit complex samples at
50 MS/s on a DDR lane, and forms four independent beams, one for each
spacecraft in the primary beam. Every lane is captured at the pins, crossed
into `core_clk` and written into its antenna's 164 µs delay buffer (two
512x64 SRAMs). Four identical beam engines read the buffers through a
time-slotted crossbar, delay, interpolate and rotate every antenna to their
spacecraft's wavefront, add the antennas, trim the residual phase of each
against the beam sum, and send 8-bit I/Q beams out on valid/ready ports.

The block is implemented in IHP SG13G2 with OpenROAD-flow-scripts at
117.5 MHz. The engine (`mspa_engine`) is hardened once and placed four
times inside the top (`mspa_top`).

![Routed top level, run MS13](runs/top_route_ms13.png)

## Status

The design is **not signed off**: both levels pass sign-off and every own
check passes, but not yet in one `make signoff` from a clean checkout.
The last clean-checkout run to end is MS11 at `8afba98`
(`runs/make_signoff_ms11.rst`), which missed only `flat_timing`. The
clean-checkout run MS14 at `4d56643` passed the engine and had not reached
the top's sign-off when it stopped (open items below). Runs MS12
and MS13 (`runs/make_signoff_ms12.rst`) then ran the top's repair on the
routed database again, with everything after it, on MS11's engine and
MS11's routed top: MS12 at `c81308b` with the engine clock trim, and MS13
at `f348225` with the SDC that takes the port reference as sign-off does.
Figures below come from MS13 for the top and MS11 for the engine, unless
a row names another run.

- `mspa_engine` (MS11): SIGNOFF PASS, 28 passed, and its release run
  SIGNOFF PASS, 29 passed. MS12 and MS13 did not change the engine.
- `mspa_top` (MS13): SIGNOFF PASS, 30 passed. MS12's top failed `slack`
  at `beam0_q[1]` by 0.009 ns, which MS13's SDC fix closed (+0.087 ns).
- Own checks (MS13): `four_state`, `scan_flush`, `flat_timing`,
  `lane_timing`, `partitions` and `read_latency` all pass, and the
  floorplan check passes.

Release 1.0 stays declared at commit `e0fd878`, backed by run MS9, whose
own checks failed only `partitions`. MS11, MS12 and MS13 are not declared,
and no release run was made on MS12 or MS13. `runs/signoff.csv` holds
MS11's figures.

What is closed:

- Every check of `signoff` at both levels in one clean-checkout run, in
  MS9 and again in MS11: timing in both modes at every corner, lane and
  `core_clk` port skew, clock slew, electrical limits, antennas, grid and
  IR drop, DRC with no marker, LVS, `rtl`, `equiv`, `bench`, `gatesim`,
  coverage and mutants, crossings, and the levels check that reads the
  engine's own run.
- `flat_timing` (MS12, MS13): the top's repair brings each engine's clock pin to
  the mean arrival of the top's own sinks (`top_engine_trim.tcl`, two
  `sg13g2_buf_16` per engine), so that the flat session and sign-off take
  their port reference near the same arrival. Flat setup +0.027 ns slow and
  hold +0.012 ns fast, against -0.129 and -0.011 ns in MS11, and flat skew
  0.559 ns slow (MS13) against 0.713 ns.
- Top sign-off `slack` (MS13): from `f348225` the SDC holds `test_mode` and
  `scan_en` low while `at_mean_arrival` picks the port references, so the
  flow's repair no longer takes a lane FIFO register, reached through the
  test clock mux, as the `core_clk` reference. `beam0_q[1]` went from
  -0.009 ns (MS12) to +0.087 ns.
- `partitions`: the engine's tree of `sg13g2_buf_8` cells below a
  `sg13g2_buf_16` root (`417a4cc`, run K2) takes the routed engine to
  53.5% utilization, inside the band of 50% to 54%, and the check passes
  with 9 of 9 items (MS11, MS12, MS13).
- The engine's `rtl` passed in MS9 and MS11, so its `tool:` row is gone.
  It failed in run K2 on a loaded machine, so the fault of the check is
  not mended (see weaknesses).
- Own checks on MS13: flat `core_clk` insertion 3.652 ns and skew 0.559 ns
  at the slow corner (1.675 ns and 0.290 ns fast) against 5.1 and 0.8 ns,
  lane insertion at most 1.320 ns and clock-to-data matching at most
  0.325 ns, read latency 6 cycles for every engine, every scan chain
  flushed and no control output unknown after reset.

What is open:

- No clean-checkout `make signoff` with the engine clock trim
  (`c81308b`) and the SDC fix (`f348225`) has ended. Run MS14, at
  `4d56643` from a clean checkout (`runs/make_signoff_ms14.rst`), repeated
  MS11's engine exactly (SIGNOFF PASS, 28 passed, and its release run 29
  passed). Its top, placed and routed with the new SDC, started its repair
  on the routed database at -2.380 ns setup and -0.443 ns hold, against
  MS11's -2.686 and -0.126 ns, and three rounds left -0.412, -0.204 and
  -0.235 ns of setup. The first round also left one spine net over the
  antenna rule, because its diodes joined its long Metal2 wire only
  through Metal3. The fourth and last round was kept at -0.190 ns setup
  and +0.050 ns hold on the repair's extraction, so the top is expected to
  miss sign-off `slack`. The run had to stop before the top's sign-off,
  so MS14 has no top verdict.
- Hand-off Liberty against flat timing (run MS9): every port group agrees
  within 0.05 ns except `scan_in[0]` and `scan_in[1]`, the chains into
  engine 0, whose arcs differ by up to 0.563 ns at the slow corner,
  because nothing limits the edge at an engine pin below the library's
  2.5 ns. A 0.15 ns transition limit on the engine's inputs (branch
  `input_slew`, run IS1, *Engine input transition limit*) leaves no engine
  input above 0.3 ns at global route, for 2,499 more cells and worse
  global-route timing (-2.08 ns against -1.42 ns). It was not routed or
  signed off and is not in the flow. Until then the chip must time those
  two ports from the netlists and SPEF. On MS13's hand-off the check
  finds the same two ports and no other, with `scan_in[0]` up to 0.465 ns
  apart at the slow corner (*Runs MS12 and MS13*, section 9).
- Stricter antenna deck (MS12, MS13): on MS13's GDS, six gate groups
  inside engines 1 to 3 at cumulative ratios of 221 to 625 against 200,
  over the 220 that may stand, and two top groups at 200.56 and 217.93.
  Each engine group is a hold delay cell at an engine input pin on a long
  top net. The top's checks count no gate behind an engine pin, because
  the engine's abstract carries no antenna values. The branch
  `engine_antenna` writes each pin's gate and diffusion area into the
  abstract. Its run AN1 routed the top with no net into an engine over the
  rule, where MS14's routed top has three (*Antenna ratios at the engine
  pins*). The branch is not in the flow and has not been signed off.

Known weaknesses:

- Sign-off `rtl` gives the engine's one netlist different verdicts from
  run to run. It proved every register in MS9's three engine runs and
  failed on 166 registers in run K2, which ran at 3 jobs on a loaded
  machine (*Engine rtl check and register names*, section 5, and *Engine
  clock tree*, section 5).
- MS9's own `make handoff` ran at `212ceb2` and copied the flow's final
  netlists, which leave out the antenna diodes that the hand-off SPEF
  names. The recipe that keeps them (`305344c`) was run by hand on MS9's
  databases for the hand-off check, so a hand-off built at `e0fd878` has
  the diodes.
- Sign-off's `antenna` check does not judge the nets into the engines,
  whose abstract has no antenna values. The flow puts a diode beside each
  engine input. A stricter copy of the kit's antenna deck, which does
  not count a diode that only a higher metal joins, marked three gate
  groups on MS9's GDS at ratios of 200.05 to 219.87 against 200 (*Run
  MS9*, section 6), six on MS12's and eight on MS13's, the engine groups
  over 220 (open list above, *Antenna ratios at the engine pins*).
- The top's flat skew (0.616 ns in MS9, 0.713 ns in MS11, 0.579 ns in
  MS12) rests on how
  the router takes the `core_clk` trunk past the crossbar band. Runs TR1 and TR2 (*Top core_clk
  trunk at global route*) moved it by up to 0.7 ns with small changes to
  the tree.
- Every round of repair on the routed database routes all signal nets,
  clock nets included, again. Keeping the clock wires stopped the router
  on its own jogs at the SRAM pins (run EK1, *Repair rounds that keep the
  clock wires*).
- The engine is 47,889 cells after synthesis, against the 18,000 of the
  plan, so its outline and the die are larger than planned
  (`runs/antenna_paths.rst`), and its clock tree path is 1.78 to 2.06 ns at
  the slow corner against the planned 1.2 ns.
- With the least favourable word alignment only about 5 of the 12 samples
  of margin behind KMAX remain (spec section 3.4).
- At the specified clocks the register front end's busy and acknowledge
  hold-off (review finding R8) never acts, because the front end's own
  restart of 3 `reg_clk` cycles outlasts the longest engine access. The
  `lane_overflow` run, with `core_clk` at 40 ns, fails without it.
- At `b775b68` the default draw catches 29 of 30 and 20 of 20 in control
  logic (run B9), and the draw `--seed 3` 29 of 30 (run B10). The draw
  `--seed 2` caught 28 of 30 at `35165f6` (run B3, record *Testbench and
  mutant draws*). The survivors left cannot be caught at the specified
  clocks, for the reasons in *Cavansite-MSPA own checks*, section 10. The
  new phases of `segments`, `epochs` and `core_reset` are in MS9's bench,
  whose default draw caught 96.7% at both levels (100% and 95% in control
  logic at the top and in the engine).
- A `core_rst_n` pulse shorter than two `core_clk` periods can set a lane
  overflow bit of `STATUS` in the RTL. The lane side leaves its reset while
  its unreset ready and read pointer synchronizers still hold the core
  side's values from before the pulse, and an old read pointer of 8 reads
  as a full FIFO (*Testbench and mutant draws*, section 6). The RTL on
  main is unchanged. A fix on the branch `reset_fix` (`030a1a9`) clears
  `u_lane_rx*.u_ready_sync` synchronously with the lane's own reset, and
  its bench passes 20 of 20 with the failing `core_reset` phase (run RF1).
  Run RF2 took it through the top's synthesis and routing on MS11's engine
  at 6 threads and was stopped in the repair on the routed database, with
  -4.478 ns of setup before repair against MS11's -2.686 ns (*Runs MS12
  and MS13*, section 8). It has not been through `crossings` or sign-off.

The targets are listed below against run MS13 at `f348225` for the top and
run MS11 at `8afba98` for the engine and the bench, as each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam rate, every engine backlogged | at least 50 MS/s | 58.75 MS/s | MS11, `bench` |
| Testbench items through `signoff` | all pass | engine 14 of 14, top 20 of 20 | MS11 |
| Mutants caught (default draw) | 85% overall, 70% control | engine 96.7%, 95%; top 96.7%, 100% | MS11 |
| Line and branch coverage | 90% | engine 99.2%, 98.7%; top 99.4%, 99.0% | MS11 |
| Engine setup and hold slack, sign-off | 0 ns | +0.027 ns, +0.010 ns | MS11 |
| Top setup and hold slack, sign-off, both modes | 0 ns | +0.087 ns (output `beam0_q[1]`; +0.118 ns register to register), +0.060 ns | MS13 (MS12: -0.009 ns, +0.058 ns) |
| Top setup and hold slack, flat across both levels | 0 ns | +0.027 ns, +0.012 ns | MS13, `flat_timing` (MS11: -0.129 ns, -0.011 ns) |
| Engine aspect | 1.5 : 1 | 1.496 : 1 | MS11, `partitions` |
| Engine utilization | 52% routed (band 50% to 54%) | 53.5% | MS11, `partitions` |
| Channels between engines | at most 40 µm | 30.24 µm | MS11, `partitions` |
| `core_clk` insertion, skew, both levels, slow | 5.1 ns, 0.8 ns | 3.652 ns, 0.559 ns | MS13, `flat_timing` |
| `core_clk` insertion, skew, both levels, fast | 5.1 ns, 0.8 ns | 1.675 ns, 0.290 ns | MS13, `flat_timing` |
| Lane insertion, slow and fast | 1.5 ns | 1.216 to 1.320 ns, 0.492 to 0.531 ns | MS11, `lane_timing` |
| Lane clock to data, slow and fast | 0.6 ns | up to 0.326 ns, up to 0.125 ns | MS11, `lane_timing` |
| Lane port skew, slow | 0.6 ns | 0.259 to 0.427 ns | MS13, `clocks` |
| Read latency, request to window | 7 core cycles | 6 cycles, every engine | MS11, `read_latency` |
| Static IR drop, each level | 1.5% | engine 0.06% (MS11), top 0.14% (MS13) | `ir` |
| DRC markers, LVS | 0, clean | 0 and clean at both levels | MS11; top again in MS12 and MS13 |
| Sign-off, both levels and modes | SIGNOFF PASS | engine PASS (MS11), top PASS (MS13) | MS11, MS13 (not one clean run) |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: function, clocks, resets, counts, crossbar, engine arithmetic |
| `doc/interface.rst` | ports, registers, port timing and the outcome of contending requests |
| `doc/physical.rst` | floorplan, power grid and clock plan with the derived sizes |
| `doc/constraints.rst` | timing budgets and every exception with its reason |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | hand-off views, clocks, start-up sequence and scan |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `runs/README.rst` | run table and records of the flow runs |

## Tools

The project needs the tools below, which the machine image provides:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in
  `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Verilator, Icarus Verilog and KLayout.
- Python 3 with pytest (installed by `.ci/run` when missing).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff
lock`, the reference model's self-tests, the testbench, coverage and mutants
through `signoff`, the engine flow through global placement, the early sign-off of
both levels and the floorplan check.

| Target | Result |
|---|---|
| `make cases` | testbench inputs and expected beams from the reference model |
| `make place-engine`, `make place-top` | synthesis, floorplan and placement of each level |
| `make gds-engine`, `make gds-top` | each level routed, repaired on the routed database (`eco-engine`, `eco-top`) and streamed to GDS |
| `make abstract-engine` | engine LEF, Liberty and SPEF, one corner per session |
| `make handoff` | the top's hand-off views in `build/handoff` (`doc/integration.rst`) |
| `make handoff-check` | each hand-off view opened in the tool that reads it, reports in `build/handoff/check` |
| `make integration-tables RUN=NAME` | the generated tables of `doc/integration.rst`, written to `doc/integration_tables.rst` |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, and the own checks |
| `make stage-times` | the flow's elapsed time for every stage of both levels |

`build/` may be a link to a cache folder. A stage is rebuilt when the
content of its inputs changes.
