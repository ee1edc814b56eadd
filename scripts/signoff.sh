#!/bin/bash
# full build of both levels, then sign-off and the project's own checks; every step runs and counts. the sign-off
# runs record their figures in runs/signoff.csv, which is committed with the run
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

# the partition first; its sign-off runs beside the top's build, which reads the partition's views
step channel make channel-abstract NUM_CORES=$cores || { echo "$passed passed, $failed failed"; exit 1; }
signoff run signoff/agnel_channel.toml --record -j 4 > "$out/agnel_channel.log" 2>&1 &
channel_signoff=$!
step build make views NUM_CORES=$cores
built=$?

wait $channel_signoff
channel_status=$?
if [ $channel_status -eq 0 ]; then
  passed=$((passed + 1))
  echo "pass agnel_channel"
else
  failed=$((failed + 1))
  echo "FAIL agnel_channel, last lines of $out/agnel_channel.log:"
  tail -8 "$out/agnel_channel.log"
fi
[ $built -eq 0 ] || { echo "$passed passed, $failed failed"; exit 1; }
tail -1 "$out/agnel_channel.log"

step agnel_ed signoff run signoff/agnel_ed.toml --record -j $cores
tail -1 "$out/agnel_ed.log"

step scan-shift-agnel_channel make scan-shift LEVEL=agnel_channel
step scan-shift-agnel_ed make scan-shift LEVEL=agnel_ed
step reset-x make reset-x
step flat-timing make flat-timing
step clock-report make clock-report
step utilization make utilization

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
