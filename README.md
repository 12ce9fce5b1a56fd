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

![Routed top level, run MS7](runs/top_route_ms7.png)

## Status

The design is **not signed off**. Release 1.0 is declared at commit
`a853157`, backed by run MS7. The latest figures come from run MS8
(`runs/make_signoff_ms8.rst`) at commit `d68bc41`, a `make signoff` whose
build folder was a copy of MS7's, so it is not a clean-checkout run. In
MS8 the engine ended SIGNOFF OPEN (28 checks passed, `rtl` open on a
`tool:` row) and the top SIGNOFF FAIL with 28 checks passed, failing only
`antenna` (one net, ratio 254.74 against 200) and open on `levels`.
The top's DRC (no marker), LVS and every timing check passed in MS8.

The sign-off `rtl` check of the engine is listed as a `tool:` row: on
one final netlist it fails in every full run (MS6, MS7, MS8) and proves
every register when run with `--only` (runs RT1 to RT4). `equiv` of the
same full run and run RN5 stand in for it. The rest of this section
describes MS7 unless it names MS8.

What is closed:

- Engine: every check of `signoff` passed on MS7's databases in one full
  run or the other. Setup +0.128 ns, hold +0.011 ns, DRC with no marker,
  LVS, grid, IR drop (0.07%), electrical limits, `equiv`, `gatesim` and
  the die-area goal. The engine's own sign-off failed `rtl` (166 registers
  read from a second, optimised reading of the RTL), and its release run,
  started two hours later on the same databases, proved every register.
  Both runs also failed on two stale pending rows of MS5, so neither gave
  `SIGNOFF PASS`.
- Top: setup +0.090 ns and no slew or capacitance pin over its limit after
  three repair rounds on the routed database. `equiv`, `structure`,
  `crossings`, `bench` (20 of 20), `gatesim` (24 of 24), `grid`, `power`,
  `ir`, `parasitics`, `corners`, `routing` and `electrical` passed.
- Own checks: `flat_timing` passes for the first time (slow skew 0.780 ns
  against 0.8, insertion 3.636 ns), and `scan_flush`, `four_state`,
  `lane_timing` and `read_latency` pass.

What is open:

- Top `clocks`: lane 1's port skew is 0.728 ns against 0.6 (its capture
  flops at 1.288 ns against the mean 2.015 ns of all `lane_clk1`
  registers), and one delay-buffer register's clock pin has 178 ps of slew
  against 150 at the typical corner.
- Top `slack`: shift-mode output hold at `reg_rdata[15]` misses by 4.7 ps
  at the fast corner.
- Top DRC, LVS, `rtl`, `mutants` and `record`: the top's own sign-off was
  killed by the out-of-memory killer after `ir` while its release run
  shared the machine. The top's release run on the same databases ended
  SIGNOFF FAIL with 24 checks passed (`rtl`, `gatesim`, `mutants`,
  `record` among them); its LVS fails only where it cannot look inside
  the engine, and its DRC line is in `runs/make_signoff_ms7.rst`.
- `levels`: the engine's own run is FAIL, on stale pending rows alone.
- `partitions`: the engine's utilization is 55.1% against 50% to 54%,
  because of its clock tree.
- `runs/signoff.csv` still holds MS5's figures, because MS7's sign-off
  runs could not record (the Makefile of `a853157` asked for the record in
  the release run, which `signoff` refuses).
- Hand-off views: `make handoff-check` on MS7's views passes the LEF and
  the GDS, and fails the Liberty views at every corner. Their functional
  port arcs agree with flat timing, and the scan ports differ by up to
  1.466 ns (`scan_out[3]` clock-to-output, slow) and 0.730 ns
  (`scan_in[2]`).

Known weaknesses:

- Sign-off `rtl` gives the engine's one netlist different verdicts from
  run to run (*Engine rtl check and register names*, section 5).
- The hand-off netlists are the flow's final netlists, which leave out the
  antenna diodes that the hand-off SPEF names. Flat timing on them leaves
  151 drivers of MS7 partly without parasitics (`doc/integration.rst`,
  section 7).
- The top's flat skew of 0.780 ns rests on how the router takes the
  `core_clk` trunk past the crossbar band. Runs TR1 and TR2 (*Top core_clk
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
  new phases of `segments`, `epochs` and `core_reset` came after
  `a853157`, so MS7's bench ran without them.
- A `core_rst_n` pulse shorter than two `core_clk` periods can set a lane
  overflow bit of `STATUS` in the RTL. The lane side leaves its reset while
  its unreset ready and read pointer synchronizers still hold the core
  side's values from before the pulse, and an old read pointer of 8 reads
  as a full FIFO (*Testbench and mutant draws*, section 6). It stays open
  with the RTL unchanged, and clearing `u_lane_rx*.u_ready_sync` with the
  lane reset is proposed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam rate, every engine backlogged | at least 50 MS/s | 58.75 MS/s | MS7, `bench` |
| Testbench items through `signoff` | all pass | engine 14 of 14, top 20 of 20 | MS7 |
| Mutants caught (default draw) | 85% overall, 70% control | engine 96.7%, 95%; top 96.7%, 100% | MS7 engine, B9 top |
| Line and branch coverage | 90% | engine 99.2%, 98.7%; top 99.4%, 99.0% | MS7 engine, MS5 top |
| Engine setup and hold slack, sign-off | 0 ns | +0.128 ns, +0.011 ns | MS7 |
| Top setup slack, sign-off | 0 ns | +0.090 ns (repair's extraction) | MS7 |
| Top hold slack, sign-off, functional and shift | 0 ns | -0.005 ns (shift output `reg_rdata[15]`) | MS7 |
| Engine aspect | 1.5 : 1 | 1.496 : 1 | MS7, `partitions` |
| Engine utilization | 52% routed | 55.1% | MS7, `partitions` |
| Channels between engines | at most 40 µm | 30.24 µm | MS7 floorplan check |
| `core_clk` insertion, skew, both levels, slow | 5.1 ns, 0.8 ns | 3.636 ns, 0.780 ns | MS7, `flat_timing` |
| `core_clk` insertion, skew, both levels, fast | 5.1 ns, 0.8 ns | 1.730 ns, 0.436 ns | MS7, `flat_timing` |
| Lane insertion, slow and fast | 1.5 ns | 1.213 to 1.323 ns, 0.491 to 0.532 ns | MS7, `lane_timing` |
| Lane clock to data, slow and fast | 0.6 ns | up to 0.334 ns, up to 0.127 ns | MS7, `lane_timing` |
| Lane port skew, slow | 0.6 ns | 0.728 ns at lane 1 | MS7, `clocks` |
| Read latency, request to window | 7 core cycles | 6 cycles, every engine | MS7, `read_latency` |
| Static IR drop, each level | 1.5% | engine 0.07%; top within the limit | MS7, `ir` |
| DRC markers, LVS | 0, clean | engine 0, clean; top not judged in MS7 | MS7 |
| Sign-off, both levels and modes | SIGNOFF PASS | engine FAIL, top FAIL, misses in `signoff/pending` | MS7 |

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
