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

![Routed top level, run MS18](runs/top_route_ms18.png)

## Status

The design is **not signed off**, because sign-off's `rtl` check of the
engine stays open as a `tool:` row, and the top's `levels` check with it,
and because the own check `flat_timing` fails on one setup path.
Run MS18 (`runs/make_signoff_ms18.rst`, *Run MS18*) is one `make
NUM_CORES=10 SIGNOFF_JOBS=5 RECORD=1 signoff` from an empty build folder
in a clone of `7d52068`, which nothing changed while it ran; it ran to its
end and exited 2 on `flat_timing` alone. Its figures come from `7d52068`.

- `mspa_engine` (MS18): SIGNOFF OPEN, 27 passed, `rtl` open on the same 18
  filter registers of the second antenna path as in MS15 to MS17 (open
  list below). Setup +0.324 ns and hold +0.049 ns; DRC with no marker and
  LVS clean. Its figures are recorded in `runs/signoff.csv`.
- `mspa_top` (MS18): the repair on the routed database trimmed the
  `core_clk` skew at the tap chains and kept its third round at +0.099 ns
  setup and +0.014 ns hold, with no slew, capacitance or antenna violation
  and a skew of 0.655 ns slow and 0.434 ns fast (repair's extraction).
  SIGNOFF OPEN, 28 passed, `levels` open because the engine's run is OPEN.
  Setup +0.099 ns and hold +0.014 ns; `clocks`, `slack`, `exceptions`,
  `antenna`, `drc` and `lvs` pass. The run wrote its figures into
  `runs/signoff.csv`, with 396 endpoints under timing exceptions against
  MS17's 408: the reset pins' exceptions now end at the synchronizers'
  clear pins, so the antenna diodes on the reset nets are no longer
  endpoints of them (record, section 4). The top's release run, which
  compares with that record, passes `record` and fails `levels` alone
  (record, section 7).
- Hand-off check (MS18): 8 of 11 items pass; the slow, typical and fast
  Liberty views differ from flat timing at `scan_in[0]` and `scan_in[1]`
  alone, up to 0.518 ns (record, section 5). The integration tables are
  generated from MS18.
- Own checks (MS18): `four_state`, `scan_flush`, `lane_timing`,
  `partitions`, `read_latency`, `filter_cones` and `strict_antenna` pass.
  `flat_timing` passes the `core_clk` skew, 0.655 ns slow and 0.434 ns
  fast (MS17: 0.883 ns slow), and fails on slow setup at one endpoint,
  -0.134 ns from `scan_in[1]` to a scan data pin in engine 0 (open list
  below; record, section 6). The strict antenna deck finds no gate over
  220; the worst are two gates of a top net at 202.94 on Metal4.

Release 1.0 stays declared at commit `e0fd878`, backed by run MS9, whose
own checks failed only `partitions`. No later run is declared.
`runs/signoff.csv` holds MS18's figures, written by its recording runs.

What is closed:

- Defects D1 to D4 are mended in the RTL, and each has a phase of the
  testbench that fails on the RTL before the mend and passes after it:
  `lane_stop` and `lane_reset` (D1, with 24 queued samples per beam),
  `core_reset` (D2, D3 and D4) and `epochs` (samples issued before a start
  are not accumulated by the new stream's estimator). The bench passes 20
  of 20 at the top and 14 of 14 at the engine level.
- D5: `make handoff` writes, for each mode and corner, the SDC that a
  session set up as sign-off's reads, with the case analysis and the
  reference pins resolved (`scripts/handoff_sdc.tcl`), and `make
  handoff-check` reads each file alone and compares every endpoint's slack
  with the writing session. Both ran on MS18's routed top, where every
  endpoint's slack matched at all three corners in both modes.
- Every check of `signoff` at both levels in one clean-checkout run, in
  MS9 and again in MS11, before the mends: timing in both modes at every
  corner, port skew, clock slew, electrical limits, antennas, grid and IR
  drop, DRC with no marker, LVS, `rtl`, `equiv`, `bench`, `gatesim`,
  coverage and mutants, crossings, and the levels check.
- Lane 1's port skew: `top_lane_trim.tcl` resizes a late lane FIFO clock
  branch in the top's repair, and MS18's `clocks` passes (MS15: 0.654 ns
  against 0.6).
- `core_clk` skew of both levels: the top's repair trims it at the tap
  chains on every round's extraction (`flow/scripts/top_skew_trim.tcl`,
  *Cavansite-MSPA physical design*, section 5.6), and MS18's `flat_timing`
  reads 0.655 ns slow and 0.434 ns fast against 0.8 (MS17: 0.883 ns slow).
- Timing exceptions: the endpoints under each were traced (record *Run
  MS18*, section 4); the reset pins' exceptions end at the synchronizers'
  clear pins, and the crossing exceptions' reasons name the scan data pins
  that they also cover. MS18 recorded 396 endpoints, and its top release
  run passes `record`.
- One `make signoff` from an empty build folder ran to its end on an
  unchanged clone (MS18), with both levels' sign-off, every own check,
  `strict_antenna` included; `make handoff-check` and `make
  integration-tables` ran on its results.
- Antenna diodes across the level edges: a diode stands beside every gate
  on a port net of either level, at every SRAM input that no tie cell
  drives and at every engine pin, placed before global routing and again
  after each repair round (`flow/scripts/block_diodes.tcl`, *Cavansite-MSPA
  physical design*, section 5.3). The own check `strict_antenna` runs a
  copy of the kit's antenna deck that counts a diode only from the metal
  that joins it (*Cavansite-MSPA own checks*, section 13).
- The one-line carry fault in the high half of a returning antenna's
  origin (`rtl/mspa_engine.sv`, line 248, `y_second_q[30:15]` for
  `[30:16]`) passed every bench run. The `wrap` test now has a return with
  bits 16 to 30 of every count set and mixed origin bits; the bench fails
  `wrap` with the fault and passes 20 of 20 without it (own checks,
  section 10). `make ci` passed at `7d52068` (run CI18).
- Mutants of the top at `1ac6fd7` (run B11, default draw): 29 of 30 and
  19 of 20 in control logic. The survivors 1 and 93 cannot change an
  output (*Cavansite-MSPA own checks*, section 10).

What is open:

- Flat setup at the slow corner, MS18: -0.134 ns from `scan_in[1]`
  through a `sg13g2_buf_1` that drives the net to engine 0's pin in
  1.98 ns, into the scan data pin of `u_engine0/u_reader.wc_q[0][15]`,
  which the functional mode times against `core_clk` (`flat_timing`).
  Sign-off and the repair read the engine from its views, which do not see
  the slow edge at the pin (the hand-off item below), so neither repairs
  it. Not mended in MS18.
- No run signs off both levels. The engine's `rtl` check reads the
  `fi_q` and `fq_q` registers of `g_path[1].u_filter` as different from
  the RTL and passes the identical cone of `g_path[0]`; synthesis keeps 26
  of the 40 coefficient bits, merging equal sign bits. The item is a
  `tool:` row in `signoff/pending`, with the row of the top's `levels`
  check that follows from it, and the own check `filter_cones` stands in
  for it (*Runs MS15 and MS16*, section 3).
- The repair on the routed database routes every signal net again in each
  round, so its rounds wander: MS18 read -0.007, +0.006 and +0.099 ns
  setup and a `core_clk` skew of 0.715, 0.838 and 0.655 ns after rounds 1
  to 3 and kept the last.
- Hand-off Liberty against flat timing (MS18's `make handoff-check`):
  `scan_in[0]` and `scan_in[1]` differ by up to 0.518 ns at the slow
  corner (0.549 ns in MS16), and no other port, because nothing
  limits the edge at an engine pin (branch `input_slew`, run IS1, *Engine
  input transition limit*, not in the flow). The chip must time those two
  ports from the netlists and SPEF.
- The nets at antenna ratios of 202.94 and 200.37 in the top and 200.12
  inside the engine, against 200 (MS18, strict deck), stand under the 220
  that may stand and were not repaired.

Known weaknesses:

- Sign-off `rtl` has given the engine's filter and estimator registers
  different verdicts from run to run and between identical cones (K2,
  MS6 to MS8, MS15).
- MS9's own `make handoff` ran at `212ceb2` and copied the flow's final
  netlists, which leave out the antenna diodes that the hand-off SPEF
  names. The recipe that keeps them (`305344c`) was run by hand on MS9's
  databases for the hand-off check, so a hand-off built at `e0fd878` has
  the diodes.
- Sign-off's `antenna` check does not judge the nets into the engines,
  whose abstract has no antenna values, nor the metal that an integrator
  adds outside the top's pins. Only the own check `strict_antenna` reads
  both sides of such nets, and only on the GDS as built.
- The routed tap trees do not keep the spread that the balancing after the
  tree reads on placement estimates, and each repair round's new routes
  move it again: in MS18 the antenna 2 group's latest sink moved by
  0.16 ns between rounds 1 and 2. The repair's skew trim
  (`top_skew_trim.tcl`) reads the skew on every round's extraction, but
  what is left after it is the spread inside the antenna 2 tree (0.655 ns
  of the 0.8 ns limit in MS18). In a round after the first, the trim still
  counts the engines at the top's mean, although the engine trim runs only
  in the first round, so it can misjudge a step that the engines' own
  arrivals decide; the round's reading afterwards, with the engines at
  their pins, is the one that is judged.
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
- The register front end takes the core reset from its own reset
  synchronizer on `reg_clk`, whose output falls at once and is used as
  data there. An acknowledge that reaches the front end within the reset's
  path delay after `core_rst_n` falls can still complete an access, and
  the falling edge is as asynchronous to `reg_clk` as the register reset's.
- After a short core reset the core side must see the lane reset through
  its synchronizer; by the RTL's timing about 3 ns of margin are left, which
  zero-delay simulation cannot judge.
- The bench runs take 51 s together in the top's sign-off of MS18, over
  sign-off's 40 s mark,
  which slows `gatesim` and `mutants`. The `core_reset` pulse that catches
  survivor 8 has a window of one `core_clk` cycle (4,269 to 4,277 ns), and
  the estimator tag of D1 is seen only through the trims read back.

The targets are listed below. Each row names its run, MS18 in every row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam rate, every engine backlogged | at least 50 MS/s | 58.75 MS/s | MS18, `bench` |
| Testbench items through `signoff` | all pass | engine 14 of 14, top 20 of 20 | MS18 |
| Mutants caught (default draw) | 85% overall, 70% control | engine 96.7%, 95%; top 96.7%, 95% | MS18 |
| Line and branch coverage | 90% | engine 99.2%, 98.7%; top 99.4%, 99.0% | MS18 |
| Engine setup and hold slack, sign-off | 0 ns | +0.324 ns, +0.049 ns | MS18 |
| Top setup and hold slack, sign-off, both modes | 0 ns | +0.099 ns, +0.014 ns | MS18 |
| Top setup and hold slack, flat across both levels | 0 ns | **-0.134 ns (miss)**, +0.014 ns | MS18, `flat_timing` |
| Engine aspect | 1.5 : 1 | 1.496 : 1 | MS18, `partitions` |
| Engine utilization | 52% routed (band 50% to 54%) | 53.7% | MS18, `partitions` |
| Channels between engines | at most 40 µm | 30.24 µm | MS18, `partitions` |
| `core_clk` insertion, skew, both levels, slow | 5.1 ns, 0.8 ns | 3.730 ns, 0.655 ns | MS18, `flat_timing` |
| `core_clk` insertion, skew, both levels, fast | 5.1 ns, 0.8 ns | 1.779 ns, 0.434 ns | MS18, `flat_timing` |
| Lane insertion, slow and fast | 1.5 ns | 1.225 to 1.319 ns, 0.494 to 0.531 ns | MS18, `lane_timing` |
| Lane clock to data, slow and fast | 0.6 ns | up to 0.286 ns, up to 0.114 ns | MS18, `lane_timing` |
| Lane port skew, slow | 0.6 ns | within for every lane (MS15: lane 1 0.654 ns) | MS18, `clocks` |
| Read latency, request to window | 7 core cycles | 6 cycles, every engine | MS18, `read_latency` |
| Static IR drop, each level | 1.5% | engine 0.073%, top 0.166% | MS18, `ir` |
| DRC markers, LVS | 0, clean | 0 and clean at both levels | MS18 |
| Sign-off, both levels and modes | SIGNOFF PASS | engine OPEN on `rtl`, top OPEN on `levels` | MS18 |
| Strict antenna deck, gates over 200 (220 may stand) | none over 220 | 6 gates of three nets, worst 202.94 | MS18, `strict_antenna` |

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
