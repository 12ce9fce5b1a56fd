# Bad inputs of the own checks

Each file here is a bad input on which one of the checks in `scripts/` must
fail. They are written by hand, and the checks in `doc/checks.rst` name
the command that uses each one.

| File                               | Check            | Made by                                                                 |
|------------------------------------|------------------|-------------------------------------------------------------------------|
| `beam_out_space_no_reset.patch`    | `four_state.py`  | `diff -u` of `rtl/mspa_beam_out.sv` against a copy without the reset of `space` |
