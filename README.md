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

![Placed top level, run T3](runs/top_place.png)

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on their designed floorplans. Clock trees, routing and GDS are
the next stage, and every sign-off check that needs them is listed in
`signoff/pending`. The testbench passes all 11 runs through `signoff` with
the beam rate above its goal, and mutants and coverage meet their bars.
Placement timing misses the trial target of -0.43 ns at both levels, by
0.43 ns in the engine and 0.03 ns at the top.

Open items beyond the unrouted layout:

- The engine is about twice the planned 18,000 cells (36,164 cells at
  `ANTENNA_PATHS = 2`), so the die is 2.84 x 4.33 mm instead of the planned
  2.5 x 3.3 mm (`runs/antenna_paths.rst`).
- The engine grid has Metal5 straps only over the model table, because
  Metal5 core straps stopped the grid generator (`runs/engine_grid_metal5.rst`).
- The placement-stage IR estimate of the engine is 7.2% against its 1.5%
  share, at a flat 10% input activity. Only the routed run with the
  workload's activity can judge it.
- With the least favourable word alignment only about 5 of the 12 samples
  of margin behind KMAX remain (spec section 3.4).
- Removing the register front end's busy and acknowledge hold-off (review
  finding R8) is not caught by the testbench, because the front end already
  holds its request low for 3 cycles after its reset.

The figures below come from commit `b574d57` (placement) and `83bcbef` (testbench) and the runs named in each
row (run table in `runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam rate, every engine backlogged | at least 50 MS/s | 58.75 MS/s | testbench `workload` |
| Testbench runs | all pass | 11 of 11 | `signoff --only design,bench` |
| Mutants caught | 85% overall, 70% control | 86.7%, 80% | `signoff --only mutants` |
| Line and branch coverage | 90% | 98.9%, 98.3% | `signoff --only coverage` |
| Engine setup slack at placement, slow corner | -0.43 ns or better | -0.86 ns | E3 |
| Top setup slack at placement, slow corner | -0.43 ns or better | -0.46 ns | T3 |
| Engine aspect | 1.5 : 1 | 1.495 : 1 | E3 |
| Engine utilization | 52% routed | 46.5% placed | E3 |
| Channels between engines | at most 40 µm | 30.24 µm | T3 |
| Die | planned 2.5 x 3.3 mm | 2.84 x 4.33 mm | T3 |
| `core_clk` insertion, skew | 5.1 ns, 0.8 ns | no clock tree yet | |
| Lane insertion, clock to data | 1.5 ns, 0.6 ns | no clock tree yet | |
| Static IR drop, each level | 1.5% | engine 7.2% estimate | E3 |
| Sign-off, both levels and modes | SIGNOFF PASS | not run on a layout yet | |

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
lock`, the reference model's self-tests, the testbench and mutants through
`signoff`, the engine flow through global placement, the early sign-off of
both levels and the floorplan check.

| Target | Result |
|---|---|
| `make cases` | testbench inputs and expected beams from the reference model |
| `make place-engine`, `make place-top` | synthesis, floorplan and placement of each level |
| `make abstract-engine` | engine LEF and Liberty, one corner per session |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, and the own checks |

`build/` may be a link to a cache folder. A stage is rebuilt when the
content of its inputs changes.
