#!/usr/bin/env bash
# =============================================================================
# own_checks.sh - the project's own checks beside sign-off
# =============================================================================

cd "$(dirname "$0")/.." || exit 1

logs=build/own/logs
mkdir -p "$logs"
export TMPDIR=/tmp

checks=(
  "four_state   scripts/four_state.py"
  "scan_flush   scripts/scan_flush.py"
  "flat_timing  scripts/flat_timing.py"
  "lane_timing  scripts/lane_timing.py"
  "partitions   scripts/check_partitions.py"
  "read_latency scripts/read_latency.py"
  "filter_cones scripts/filter_cones.py"
  "strict_antenna scripts/strict_antenna.py"
)

passed=0
failed=0
for entry in "${checks[@]}"; do
  read -r name script <<< "$entry"
  log="$logs/$name.log"
  python3 "$script" > "$log" 2>&1
  status=$?

  # The script's last line counts its items. A script that stopped before
  # it has failed, whatever its exit status.
  summary=$(grep -E "^$name: [0-9]+ of [0-9]+ items passed" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ -n "$summary" ]; then
    echo "PASS $summary"
    passed=$((passed + 1))
  else
    echo "FAIL ${summary:-$name: stopped with status $status} (log $log)"
    grep -E "^FAIL " "$log" | head -n 3 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
