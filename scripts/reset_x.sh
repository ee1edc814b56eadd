#!/usr/bin/env bash
# usage: scripts/reset_x.sh [LEVEL ...], from the repository root
# RESET_X_BUILD is the build folder, RESET_X_RTL the RTL folder (a patched copy for the negative case),
# RESET_X_SECONDS the limit of each simulation
set -uo pipefail

build=${RESET_X_BUILD:-build/reset_x}
rtl=${RESET_X_RTL:-rtl}
levels=${*:-"agnel_channel agnel_ed"}
seconds=${RESET_X_SECONDS:-120}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# kit SRAM models on their FUNCTIONAL path, and the clock gate cell with its primitives
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

passed=0
failed=0

fail() {
  failed=$((failed + 1))
  echo "FAIL $1: $2"
}

for tool in iverilog vvp yosys timeout; do
  command -v $tool > /dev/null || { echo "FAIL: missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done
mkdir -p "$build" || { echo "FAIL: cannot make $build"; echo "0 passed, 1 failed"; exit 1; }

for level in $levels; do
  case $level in
    agnel_channel) bench=reset_x_channel_tb; units="common channel" ;;
    agnel_ed) bench=reset_x_top_tb; units="common channel top" ;;
    *) fail "$level" "unknown level"; continue ;;
  esac

  # file list
  files="tb/reset_x_tb.sv"
  missing=""
  for unit in $units; do
    found=$(ls "$rtl/$unit"/*.sv 2> /dev/null)
    [ -n "$found" ] || missing="$missing $rtl/$unit/*.sv"
    files="$files $found"
  done
  for file in $files $models; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    fail "$level" "missing$missing"
    continue
  fi

  # Icarus refuses the nonblocking write to move_select[grant][read_ptr[grant]] in event_log, so that
  # module is elaborated by Yosys and simulated as the word-level Verilog it writes
  if [ "$level" = agnel_ed ]; then
    if ! yosys -q -l "$build/event_log.yosys.log" -p "read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v;
        read_slang $rtl/top/event_log.sv $rtl/common/agnel_sram_2p.sv --top event_log --blackboxed-module agnel_sram_2p;
        write_verilog -noattr $build/event_log.v" > /dev/null 2>&1; then
      fail "$level" "event_log does not elaborate, $build/event_log.yosys.log"
      continue
    fi
    files=$(echo $files | sed "s#$rtl/top/event_log.sv#$build/event_log.v#")
  fi

  # compile
  rm -f "$build/$level.vvp"
  if ! iverilog -g2012 -DFUNCTIONAL -s $bench -o "$build/$level.vvp" $files $models > "$build/$level.compile.log" 2>&1; then
    fail "$level" "compile error, $build/$level.compile.log"
    grep -E ": error:|syntax error|Unable to|No such file" "$build/$level.compile.log" | head -5
    continue
  fi

  # simulate
  timeout $seconds vvp -n "$build/$level.vvp" > "$build/$level.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    fail "$level" "time-out after $seconds s"
    continue
  fi
  verdict=$(grep -E "^RESET-X (PASS|FAIL)" "$build/$level.log" | head -1)
  errors=$(grep -E "^(ERROR|FATAL)" "$build/$level.log" | head -1)
  if [ $status -ne 0 ]; then
    fail "$level" "vvp exit status $status, $build/$level.log"
  elif [ -n "$errors" ]; then
    fail "$level" "$errors"
  elif [ "${verdict#RESET-X PASS}" = "$verdict" ]; then
    verdict=${verdict#RESET-X FAIL $level: }
    fail "$level" "${verdict:-no verdict in $build/$level.log}"
  else
    passed=$((passed + 1))
    echo "pass $level: ${verdict#RESET-X PASS $level: }"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
