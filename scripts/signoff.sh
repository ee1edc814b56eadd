#!/bin/bash
# full build of the frozen design and of each change on it, then sign-off and the project's own checks; every step
# runs and counts. the sign-off runs of the changes record their figures in runs/signoff.csv, which is committed
# with the run; the frozen design's runs are held to the figures of its release
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_runs
mkdir -p "$out"
cores=${NUM_CORES:-8}
passed=0
failed=0
polarity=$(pwd -P)/build/eco/polarity/build
revision=$(pwd -P)/build/eco/revision/build
released="make --no-print-directory -C build/eco/revision/src BUILD=$revision"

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

# steps run in the background count by their status files once they are waited for
tally() {
  local name
  for name in "$@"; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
      echo "pass $name"
    else
      failed=$((failed + 1))
      echo "FAIL $name, last lines of $out/$name.log:"
      tail -8 "$out/$name.log"
    fi
  done
}

# a step in the background, with its status file
background() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

stop() {
  wait
  echo "$passed passed, $failed failed"
  exit 1
}

rm -f "$out"/*.status

# the frozen design, release 1.4, from the checkout. its sign-off runs beside what follows and is held to the
# release's figures
step frozen-sources make frozen-sources || stop
step frozen-channel make channel-abstract NUM_CORES=$cores || stop
background frozen-signoff-agnel_channel signoff run signoff/agnel_channel.toml -j 3
step frozen-build make views NUM_CORES=$cores || stop
step fingerprint make fingerprint
background frozen-signoff-agnel_ed signoff run signoff/agnel_ed.toml -j 3

# the polarity change on both levels, then the revision change on the polarity top
step eco-polarity make eco-polarity NUM_CORES=$cores || stop
background polarity-signoff-agnel_channel signoff run signoff/agnel_channel_polarity.toml --record -j 3 \
  --out "$polarity/signoff/agnel_channel"
step eco-revision make eco-revision NUM_CORES=$cores || stop
step metal-only make fingerprint-metal-only FINGERPRINT_START=$polarity FINGERPRINT_BUILD=$revision
background polarity-signoff-agnel_ed signoff run signoff/agnel_ed_polarity.toml --record -j 3 \
  --out "$polarity/signoff/agnel_ed"

# the released layout: the polarity partition inside the revision top. its sign-off runs beside the project's
# checks, which read the build; only the current density checks read sign-off's grid currents, and run after it
mkdir -p "$revision/signoff"
ln -sfn "$polarity/signoff/agnel_channel" "$revision/signoff/agnel_channel"
background revision-signoff-agnel_ed signoff run signoff/agnel_ed_revision.toml --record -j 4 \
  --out "$revision/signoff/agnel_ed"
POWER_SECONDS=3600 $released power-activity LEVEL=agnel_channel STAGE=6_final > "$out/power-activity-agnel_channel.log" 2>&1
echo $? > "$out/power-activity-agnel_channel.status"
POWER_SECONDS=3600 $released power-activity LEVEL=agnel_ed STAGE=6_final > "$out/power-activity-agnel_ed.log" 2>&1
echo $? > "$out/power-activity-agnel_ed.status"
tally power-activity-agnel_channel power-activity-agnel_ed
step scan-shift-agnel_channel $released scan-shift LEVEL=agnel_channel
step scan-shift-agnel_ed $released scan-shift LEVEL=agnel_ed
step reset-x $released reset-x
step flat-timing $released flat-timing
step clock-report $released clock-report
step utilization $released utilization
step fill-effect $released fill-effect
step fill-effect-negative $released fill-effect-negative
# the estimate figures fitted again on the frozen build, the last one that ran the flow's estimates from placement
# to routing, beside the committed ones, and the fit's negative case
step rc-calibration make rc-calibration RC_OUT=build/rc_calibration/set_rc.tcl
step rc-calibration-negative make rc-calibration-negative
step frozen-sources-negative make frozen-sources-negative
step fingerprint-negative make fingerprint-negative
step patch-negative make patch-negative

wait
tally frozen-signoff-agnel_channel frozen-signoff-agnel_ed polarity-signoff-agnel_channel polarity-signoff-agnel_ed \
  revision-signoff-agnel_ed
for name in frozen-signoff-agnel_channel frozen-signoff-agnel_ed polarity-signoff-agnel_channel \
  polarity-signoff-agnel_ed revision-signoff-agnel_ed; do
  tail -1 "$out/$name.log"
done
step density-report $released density-report
step density-report-negative $released density-report-negative
step em $released em
step em-negative $released em-negative
step lock signoff lock

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
