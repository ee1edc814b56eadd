#!/bin/sh
# The bench's runs at the other allowed values of the channel's sizing parameter ROTATIONS. Sign-off's bench runs
# the design as it stands, at the default of 32, and may not override parameters, so this script copies rtl/ for
# each value, sets the default of agnel_channel's ROTATIONS in the copy and runs tb/run.sh on it. The bench reads
# the value back from LANE_INFO and plays the script tests/cases/NAME.rR.hex, and each run must print
# 'FIGURE rotations R' and pass.
#
# usage: scripts/bench_rotations.sh, from the repository root
#   BENCH_ROTATIONS        the values (default "8 16")
#   BENCH_ROTATIONS_BUILD  the folder for the copies, benches and logs (default build/bench_rotations)
#   BENCH_RUNS             the runs (default every run of tb/run.sh)
#   BENCH_PATCH            a patch (patch -p1) applied to each copy before the value is set
#   TB_JOBS                verilator's threads for each build (default 4)
# Prints a line for each run at each value and ends with 'N passed, N failed'; exits non-zero on any failure,
# including a copy that cannot be made, a patch that does not apply and a default that is not found exactly once.
set -u

values=${BENCH_ROTATIONS:-"8 16"}
out=${BENCH_ROTATIONS_BUILD:-build/bench_rotations}
runs=${BENCH_RUNS:-"workload upat_last upat_recurring reset_core reset_rx reset_apb bursty hist_merge hist_access fec_drift zero_data registers"}
source_file=rtl/channel/agnel_channel.sv
default_line='  parameter int ROTATIONS = 32'

rm -rf "$out"
mkdir -p "$out"

# one copy for each value, built and run side by side
prepare() {
  r=$1
  copy=$out/r$r
  mkdir -p "$copy" || return 1
  cp -r rtl "$copy/" || return 1
  if [ -n "${BENCH_PATCH:-}" ]; then
    patch -s -d "$copy" -p1 < "$BENCH_PATCH" || { echo "patch $BENCH_PATCH does not apply"; return 1; }
  fi
  found=$(grep -c -x "$default_line" "$copy/$source_file")
  if [ "$found" != 1 ]; then
    echo "$source_file: '$default_line' found $found times, not once"
    return 1
  fi
  sed -i "s/^$default_line\$/  parameter int ROTATIONS = $r/" "$copy/$source_file" || return 1
  grep -q -x "  parameter int ROTATIONS = $r" "$copy/$source_file" || { echo "ROTATIONS not set to $r"; return 1; }
}

for r in $values; do
  (
    if prepare "$r" > "$out/r$r.prepare.log" 2>&1; then
      TB_RTL=$out/r$r/rtl TB_BUILD=$out/r$r/tb sh tb/run.sh $runs > "$out/r$r.log" 2>&1
    fi
  ) &
done
wait

passed=0
failed=0
for r in $values; do
  if [ -s "$out/r$r.prepare.log" ]; then
    echo "FAIL r$r: copy not made: $(head -1 "$out/r$r.prepare.log")"
    failed=$((failed + 1))
    continue
  fi
  for run in $runs; do
    log=$out/r$r/tb/$run.log
    if grep -q -x "pass $run" "$out/r$r.log" 2> /dev/null && grep -q -x "FIGURE rotations $r" "$log"; then
      passed=$((passed + 1))
      echo "pass r$r $run"
    else
      failed=$((failed + 1))
      reason=$(grep -m1 "BENCH FAIL" "$log" 2> /dev/null)
      [ -n "$reason" ] || grep -q -x "FIGURE rotations $r" "$log" 2> /dev/null || reason="no 'FIGURE rotations $r'"
      [ -n "$reason" ] || reason=$(tail -1 "$out/r$r.log" 2> /dev/null)
      echo "FAIL r$r $run: $reason"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
