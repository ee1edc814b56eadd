#!/usr/bin/env bash
# the landing checks; each step counts once in the closing tally
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(($(date +%s) - start)) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# a signoff run passes on PASS, PARTIAL or OPEN (listed misses), never on FAIL or ERROR
signoff_step() {
  signoff run "$@" -j 4
}

tools() {
  for tool in signoff yosys openroad verilator iverilog klayout; do
    command -v "$tool" || { echo "missing tool: $tool"; return 1; }
  done
}

step tools tools
step channel-function signoff_step signoff/agnel_channel.toml --only lock,design,bench,mutants --out "$out/channel-function"
step top-function signoff_step signoff/agnel_ed.toml --only lock,design,bench,mutants --out "$out/top-function"
step channel-flow make ci-flow NUM_CORES=8
step channel-early signoff_step signoff/agnel_channel.toml \
  --early build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/3_3_place_gp.odb --out "$out/channel-early"
step top-synth make ci-top-synth NUM_CORES=8
step top-early signoff_step signoff/agnel_ed.toml --early build/ci/agnel_ed_synth.v --out "$out/top-early"
step floorplan-check-bad make ci-floorplan-negative

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
