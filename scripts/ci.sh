#!/usr/bin/env bash
# the landing checks; each step counts once in the closing tally
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

tally() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# runs a step and keeps its status and time for the tally
record() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  echo "$? $(($(date +%s) - start))" > "$out/$name.result"
}

step() {
  record "$@"
  collect "$1"
}

collect() {
  local result
  result=$(cat "$out/$1.result" 2>/dev/null || echo "1 0")
  tally "$1" $result
}

# a signoff run passes on PASS, PARTIAL or OPEN (listed misses), never on FAIL or ERROR
signoff_step() {
  signoff run "$@"
}

tools() {
  for tool in signoff yosys openroad verilator iverilog klayout; do
    command -v "$tool" || { echo "missing tool: $tool"; return 1; }
  done
}

step tools tools
rm -f "$out"/*-function.result

# the function checks need no build, so they run one after the other beside the flow, four threads each
(
  record channel-function signoff_step signoff/agnel_channel.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out "$out/channel-function"
  record top-function signoff_step signoff/agnel_ed.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out "$out/top-function"
) &
function_checks=$!

step channel-flow make ci-flow NUM_CORES=4
step channel-early signoff_step signoff/agnel_channel.toml -j 4 \
  --early build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/3_3_place_gp.odb --out "$out/channel-early"
step top-synth make ci-top-synth NUM_CORES=4 CHANNEL_VIEW_SOURCE=3_place
step top-early signoff_step signoff/agnel_ed.toml -j 4 --early build/ci/agnel_ed_synth.v --out "$out/top-early"
step floorplan-check-bad make ci-floorplan-negative NUM_CORES=4
step lef-antenna-bad make lef-antenna-negative NUM_CORES=4
step spares-bad make spares-negative NUM_CORES=4
step fill-effect-bad make fill-effect-negative
step density-report-bad make density-report-negative
step bench-rotations make bench-rotations
step bench-rotations-bad make bench-rotations-negative

wait "$function_checks"
collect channel-function
collect top-function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
