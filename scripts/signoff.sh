#!/bin/bash
# full build of both levels, then sign-off and the project's own checks; every step runs and counts
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_runs
mkdir -p "$out"
cores=${NUM_CORES:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$(($(date +%s) - start))
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), last lines of $out/$name.log:"
    tail -8 "$out/$name.log"
  fi
  return $status
}

# the partition first, then the top with the routed partition's views
step build make views NUM_CORES=$cores || { echo "$passed passed, $failed failed"; exit 1; }

step agnel_channel signoff run signoff/agnel_channel.toml -j $cores
step agnel_ed signoff run signoff/agnel_ed.toml -j $cores

step scan-shift-agnel_channel make scan-shift LEVEL=agnel_channel
step scan-shift-agnel_ed make scan-shift LEVEL=agnel_ed
step reset-x make reset-x
step flat-timing make flat-timing
step clock-report make clock-report
step utilization make utilization

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
