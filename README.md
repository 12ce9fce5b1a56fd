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

![Routed top level, run MS5](runs/top_route_ms5.png)

## Status

The design is **not signed off**, and release 1.0 has not been declared.
The figures in this section come from run MS5 (`make signoff` in two parts
at commits `5c07e3f` and `f29798b`, `runs/make_signoff_ms5.rst`) unless a
row names another run. The run records are listed in `runs/README.rst`.

The RTL was frozen at commit `afaa131`. Since then the model table holds
its SRAM disabled while `test_mode` is 1 (commits `0e8eecf` and `caa9619`),
because sign-off reported `test_mode` as an unread engine input. The
engine partition is 1640.16 x 1096.20 µm and placed four times, and the top
die is 2904.96 x 4498.20 µm (13.07 mm²). The testbench passes all its runs
through `signoff` on the RTL and on the final netlists, with the beam rate
above its goal, and mutants and coverage meet their bars.

`make signoff` builds both levels from a clean checkout to GDS, repairs
each on its routed and extracted database where it has a violation, writes
the hand-off views, runs `signoff` on each level in both modes and runs the
own checks. In MS5 both levels met setup and hold at sign-off in both
modes. Each remaining miss stands in `signoff/pending` with its figure.

- Engine: `SIGNOFF FAIL` in MS5 (25 checks passed). Setup +0.095 ns and
  hold +0.025 ns, LVS clean, grid, IR drop and electrical limits met. One
  `M2.b` marker (a notch inside one net, 0.1 nm short) is open,
  and `rtl` reads 1,750 registers as different. That cause is in synthesis,
  which named array registers after widened memory words. The synthesis
  script of `f4733dd` keeps the RTL's names, and its netlist passes `rtl`
  (6,772 of 6,772 registers, run RN5), but it has not yet been through a
  completed layout run. The die-area goal is met.
- Top: `SIGNOFF FAIL` in MS5 (15 checks passed). Setup +0.084 ns and hold
  +0.011 ns in both modes. `gatesim`, `equiv`, `rtl`, `structure`,
  `crossings`, `grid`, `power`, `ir`, `parasitics` and `clocks` (with the
  lane port skew) found nothing wrong and failed only on MS4's stale pending
  rows. Open are 2 slew and 5 capacitance pins just over their limits, a
  DRC run stopped by the out-of-memory killer while another run shared the
  machine, LVS that cannot look inside the engine while its own run fails,
  and `levels`.
- Own checks: `scan_flush`, `read_latency`, `lane_timing` and `four_state`
  pass. `flat_timing` meets insertion (3.952 ns slow) and misses slow skew
  with 1.052 ns against 0.8. Its figures of MS4 had been read without the
  trunk's wires, which were unannotated while their nets shared the names
  of cells. `partitions` finds the engine at 55.1% against 50% to 54%.
- The hand-off check (`make handoff-check`) passes the LEF and GDS of MS4,
  and fails its Liberty views, whose output arcs were up to 0.957 ns early
  because placement had pulled the output buffers away from the pins. The
  buffers are held at their pins and the views are written by mode from
  `358240f`, not yet through a completed run.

Open items and known weaknesses:

- The engine is 47,857 cells after synthesis (36,164 at the first
  synthesis), against the 18,000 of the plan, so the engine outline and the
  die are larger than planned (`runs/antenna_paths.rst`).
- The engine's clock tree path is 1.77 to 2.18 ns at the slow corner against
  the planned 1.2 ns (MS5 views). The tree builder's settings did not
  shorten it (`runs/engine_clock_tree.rst`), so the engine needs a tree of
  its own, which would also bring its utilization into its band.
- The top's `core_clk` trunk nets carry 0.44 to 0.53 pF each and were
  balanced at the tree stage on placement estimates, so the routed top's
  registers spread over 0.97 ns (MS5, `flat_timing`).
- Every round of repair on the routed database routes all signal nets
  again, which moved the engine's worst path by up to 0.3 ns in MS5. The
  repair now keeps its best round, and runs only where there is a violation.
- With the least favourable word alignment only about 5 of the 12 samples
  of margin behind KMAX remain (spec section 3.4).
- At the specified clocks the register front end's busy and acknowledge
  hold-off (review finding R8) never acts, because the front end's own
  restart of 3 `reg_clk` cycles outlasts the longest engine access. The
  `lane_overflow` run, with `core_clk` at 40 ns, fails without it.
- The mutant draws `--seed 2` and `--seed 3` catch 28 of 30 each (runs B3
  and B6, record *Testbench and mutant draws*), and the default draw 27 of
  30 and 19 of 20 in control logic (run B7). The two survivors left in each
  seeded draw cannot be caught at the specified clocks, for the reasons in
  *Cavansite-MSPA own checks*, section 10. The four survivors
  of the default draw have not been traced.

Main has moved on from MS5 with the engine's name-keeping synthesis, the
top's port buffers and views by mode and the split of nets within the
repair margin. Run MS6 of those commits had not finished when this status
was written.

The figures below come from the runs named in each row, whose commits are
listed in the run table (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Beam rate, every engine backlogged | at least 50 MS/s | 58.75 MS/s | MS5, `bench` |
| Testbench items through `signoff` | all pass | engine 14 of 14, top 20 of 20 | MS5 |
| Mutants caught (default draw) | 85% overall, 70% control | top 90%, 95%; engine 96.7%, 95% | MS5 |
| Line and branch coverage | 90% | top 99.4%, 99.0%; engine 99.2%, 98.7% | MS5 |
| Engine setup slack at placement, slow corner | -0.43 ns or better | -0.18 ns | P5E |
| Top setup slack at placement, slow corner | -0.43 ns or better | 0.00 ns (worst +2.73 ns) | P5T |
| Engine setup and hold slack, sign-off | 0 ns | +0.095 ns, +0.025 ns | MS5 |
| Top setup slack, sign-off | 0 ns | +0.084 ns | MS5 |
| Top hold slack, sign-off, functional and shift | 0 ns | +0.011 ns over both modes | MS5 |
| Engine aspect | 1.5 : 1 | 1.496 : 1 | E5 |
| Engine utilization | 52% routed | 55.1% | MS5, `partitions` |
| Channels between engines | at most 40 µm | 30.24 µm | T5 floorplan |
| `core_clk` insertion, skew, both levels, slow | 5.1 ns, 0.8 ns | 3.952 ns, 1.052 ns | MS5, `flat_timing` |
| `core_clk` insertion, skew, both levels, fast | 5.1 ns, 0.8 ns | 1.967 ns, 0.628 ns | MS5, `flat_timing` |
| Lane insertion, slow and fast | 1.5 ns | 1.219 to 1.351 ns, 0.493 to 0.541 ns | MS5, `lane_timing` |
| Lane clock to data, slow and fast | 0.6 ns | up to 0.307 ns, up to 0.120 ns | MS5, `lane_timing` |
| Lane port skew, slow | 0.6 ns | within the limit (MS4: up to 0.989 ns) | MS5, `clocks` |
| Read latency, request to window | 7 core cycles | 6 cycles, every engine | MS5, `read_latency` |
| Static IR drop, each level | 1.5% | engine 0.10%, top 0.16% | MS5, `ir` |
| DRC markers, LVS | 0, clean | engine 1 marker, LVS clean; top not finished | MS5 |
| Sign-off, both levels and modes | SIGNOFF PASS | engine FAIL, top FAIL, misses in `signoff/pending` | MS5 |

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
