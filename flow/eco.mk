# =============================================================================
# eco.mk - repair margins on the routed database
# =============================================================================

# The extraction in the ECO is the sign-off kind, so these margins only cover
# the nets that are routed again. A second round runs only where the first
# leaves a violation on its extracted wires, and a third where the second
# still leaves one: in run MS6 the top's second round took setup from
# -0.203 to -0.044 ns and hold from -0.215 to -0.107 ns and stopped there.
# The best round is kept, so a further round cannot make the result worse.
# A fourth round may run: in run K2T the top was clean only after its third
# (-0.035 ns setup and two capacitance violations after round 2, +0.086 ns
# and none after round 3), so a fourth round is the one left after a third
# that still misses.
# The hold margin is 0.05 ns: with
# 0.03 ns, flat timing of run MS4 missed fast-corner hold by 7 ps at the
# beam0_valid output, whose budget counts from the mean arrival over the top's
# and the engines' registers, later than the top's own mean.
ECO_SETTINGS = MSPA_ECO_SLEW_MARGIN=10 \
               MSPA_ECO_CAP_MARGIN=10 \
               MSPA_ECO_SETUP_MARGIN=0.05 \
               MSPA_ECO_HOLD_MARGIN=0.05 \
               MSPA_ECO_ROUNDS=4 \
               MSPA_ECO_ANTENNA_PASSES=5 \
               MSPA_ECO_ANTENNA_MARGIN=20
