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

![Placed top level, run P5T](runs/top_place_p5.png)

## Status

The design is **not signed off**. The RTL is frozen at commit `afaa131`
(engine partition 1640.16 x 1096.20 µm placed four times, top die
2904.96 x 4498.20 µm, 13.1 mm², from the floorplans of runs E5 and T5).
Later RTL changes need a reason from a report, a review or a failing
test. The testbench passes all 11 runs through `signoff` on the RTL,
with the beam rate above its goal. Its gate-level runs from random and
all-ones starts passed on a synthesized netlist that predates the top's
reset distribution registers (`d9b9bc9`), and on the frozen RTL under
Verilator's random initialization, but not yet on a netlist of the frozen
RTL. Mutants and coverage meet their bars.

Both levels were placed with the trial target met (runs P5E and P5T). On
the frozen RTL the engine is routed to GDS (run E5) and the top is routed
to GDS on E5's views (run T5). The whole sign-off has run on the engine,
and on the top it had reached its DRC step at this commit. The engine's
open items are two slew pins, its unread `test_mode`, and one gate-level
run made with the bench from before its reset fix. The top misses setup by
1.44 ns in the register port's read path, hold by 0.38 ns from the engines
into the east-strip beam FIFOs and in shift mode at the lane pins, port
skew, clock slew in one lane FIFO, slew and capacitance on 178 and 125
pins, and one antenna on a scan input, and its equivalence checks differ
at the 8 engine scan inputs that its scan stitching moved. Every open check stands
in `signoff/pending` with its figure. The project's flat timing, lane
timing and routed partition checks have not yet run on E5 and T5.

Open items and known weaknesses:

- The engine is 48,032 cells after synthesis (36,164 at the first
  synthesis), against the 18,000 of the plan, so the engine outline and the
  die are larger than planned (`runs/antenna_paths.rst`). Its routed
  utilization is 54.9% against 52%, because its cells grew by 27% from the
  scan netlist where the outline allows 20% (run E5).
- The engine's routed clock insertion is 2.24 ns at the slow corner against
  the planned 1.2 ns, and its spread 0.318 ns against its 0.3 ns share
  (run E5). Core insertion and skew across both levels, and the lane trees,
  are judged by `scripts/flat_timing.py` and `scripts/lane_timing.py`,
  which have not run on a routed top of the frozen RTL yet.
- The engine grid has Metal5 straps only over the model table, because
  Metal5 core straps stopped the grid generator (`runs/engine_grid_metal5.rst`).
- With the least favourable word alignment only about 5 of the 12 samples
  of margin behind KMAX remain (spec section 3.4).
- Removing the register front end's busy and acknowledge hold-off (review
  finding R8) is not caught by the testbench, because the front end already
  holds its request low for 3 cycles after its reset.
- A second draw of mutants (`--seed 2`) catches 24 of 30, below the bar of
  26. Its survivors (a low phase-accumulator bit, the register port's busy
  synchronizer and reset synchronizer, a lane FIFO reset flag, the clock
  mux in shift mode, an estimator valid reset) have no better test yet.

The figures below come from the runs named in each row, whose commits are
listed in the run table (`runs/README.rst`), and from the testbench at
commit `33b0302`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam rate, every engine backlogged | at least 50 MS/s | 58.75 MS/s | testbench `workload` |
| Testbench runs on the RTL | all pass | 11 of 11 | `signoff --only bench` |
| Mutants caught (default draw) | 85% overall, 70% control | 90%, 95% | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.4%, 99.0% | `signoff --only coverage` |
| Engine setup slack at placement, slow corner | -0.43 ns or better | -0.18 ns | P5E |
| Top setup slack at placement, slow corner | -0.43 ns or better | 0.00 ns (worst +2.73 ns) | P5T |
| Top setup and hold slack, routed, sign-off | 0 ns | -1.44 ns, -0.38 ns | T5 |
| Engine setup slack, routed, slow corner | 0 ns | +0.59 ns (flow's figure) | E5 |
| Engine aspect | 1.5 : 1 | 1.496 : 1 | E5 |
| Engine utilization | 52% routed | 54.9% | E5 |
| Engine clock skew share | 0.3 ns | 0.318 ns (E5), 0.264 ns by sign-off (E4) | E5, E4 |
| Channels between engines | at most 40 µm | 30.24 µm | T5 floorplan |
| `core_clk` insertion, skew, both levels | 5.1 ns, 0.8 ns | not measured flat yet | |
| Lane insertion, clock to data | 1.5 ns, 0.6 ns | not measured on a routed top yet | |
| Static IR drop, each level | 1.5% | engine 0.09%, top not reported yet | E4, T5 |
| Sign-off, both levels and modes | SIGNOFF PASS | not passed, misses in `signoff/pending` | E5, T5 |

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
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, and the own checks |
| `make stage-times` | the flow's elapsed time for every stage of both levels |

`build/` may be a link to a cache folder. A stage is rebuilt when the
content of its inputs changes.
