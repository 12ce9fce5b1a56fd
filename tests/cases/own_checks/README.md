# Bad inputs of the own checks

Each file here is a bad input on which one of the checks in `scripts/` must
fail. The checks and the failures seen are described in `doc/checks.rst`.

| File                            | Check           | Made by                                                                          |
|---------------------------------|-----------------|----------------------------------------------------------------------------------|
| `beam_out_space_no_reset.patch` | `four_state.py` | `diff -u` of `rtl/mspa_beam_out.sv` against a copy without the reset of `space`  |

Bad netlists are not kept here, because netlists are never committed. They
are written into the build folder from the current netlists by
`scripts/bad_inputs.py` (`extra-stage` for `read_latency.py`,
`break-chain` for `scan_flush.py`).
