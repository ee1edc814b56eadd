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
  echo "$status" > "$out/$name.status"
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

# steps run in a background chain count by their status files once the chain is waited for
tally_chain() {
  local name
  for name in "$@"; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

# the partition first; its sign-off runs beside the top's build, which reads the partition's views
step channel make channel-abstract NUM_CORES=$cores || { echo "$passed passed, $failed failed"; exit 1; }
signoff run signoff/agnel_channel.toml --record -j 4 > "$out/agnel_channel.log" 2>&1 &
channel_signoff=$!
# the workload's toggle rates on each routed level, for the current density check
POWER_SECONDS=3600 make power-activity LEVEL=agnel_channel STAGE=6_final > "$out/power-activity-agnel_channel.log" 2>&1 &
channel_activity=$!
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

rm -f "$out"/*.status
POWER_SECONDS=3600 make power-activity LEVEL=agnel_ed STAGE=6_final > "$out/power-activity-agnel_ed.log" 2>&1 &
top_activity=$!
# the top's sign-off runs beside the project's checks, which read the build and not sign-off's output; only the
# current density check reads sign-off's grid currents, and it runs after both
step agnel_ed signoff run signoff/agnel_ed.toml --record -j $cores &
top_signoff=$!
density_chain="density-report density-report-negative"
(
  step density-report make density-report
  step density-report-negative make density-report-negative
) &
density=$!
checks_chain="scan-shift-agnel_channel scan-shift-agnel_ed reset-x flat-timing clock-report utilization fill-effect
  fill-effect-negative rc-calibration rc-calibration-negative"
(
  step scan-shift-agnel_channel make scan-shift LEVEL=agnel_channel
  step scan-shift-agnel_ed make scan-shift LEVEL=agnel_ed
  step reset-x make reset-x
  step flat-timing make flat-timing
  step clock-report make clock-report
  step utilization make utilization
  step fill-effect make fill-effect
  step fill-effect-negative make fill-effect-negative
  # the estimate figures fitted again on this build, beside the committed ones, and the fit's negative case
  step rc-calibration make rc-calibration RC_OUT=build/rc_calibration/set_rc.tcl
  step rc-calibration-negative make rc-calibration-negative
) &
checks=$!
step power-activity-agnel_channel wait $channel_activity
step power-activity-agnel_ed wait $top_activity
wait $top_signoff
tally_chain agnel_ed
tail -1 "$out/agnel_ed.log"
wait $checks
wait $density
tally_chain $checks_chain $density_chain
step em make em
step em-negative make em-negative

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
