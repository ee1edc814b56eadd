#!/usr/bin/env bash
# usage: scripts/power_activity.sh LEVEL STAGE, from the repository root
# POWER_BUILD is the build folder, POWER_CHANNEL_STAGE the partition's stage under the top (STAGE by default),
# POWER_JOBS the compile jobs and POWER_SECONDS the limit of the simulation
set -uo pipefail

level=${1:?level}
stage=${2:?stage}
build=${POWER_BUILD:-build}
channel_stage=${POWER_CHANNEL_STAGE:-$stage}
jobs=${POWER_JOBS:-3}
seconds=${POWER_SECONDS:-1800}
out=$build/power_estimate/$level/$stage
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
results() { echo "$build/$1/results/ihp-sg13g2/$1/base"; }

fail() {
  echo "FAIL power-activity $level $stage: $*"
  exit 1
}

for tool in openroad verilator python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
case $level in
  agnel_channel | agnel_ed) ;;
  *) fail "unknown level, agnel_channel or agnel_ed" ;;
esac
rm -rf "$out/obj" "$out/activity.saif" "$out/activity.tsv" "$out/workload.log"
mkdir -p "$out" || fail "cannot make $out"

# netlists from the databases
netlist() {
  local db
  db=$(results $1)/$2.odb
  [ -f "$db" ] || fail "missing database $db"
  NETLIST_DB=$db NETLIST_OUT=$out/$1.v openroad -threads 1 -exit -no_splash scripts/write_netlist.tcl \
    > "$out/$1.netlist.log" 2>&1 || fail "no netlist from $db, see $out/$1.netlist.log"
  [ -s "$out/$1.v" ] || fail "no netlist from $db"
  echo "netlist $out/$1.v from $db"
}

# The kit's cell models feed their primitives from the delayed copies of the pins that the timing checks
# write. Verilator drops those checks, so each delayed copy is wired to its pin here, without which the flops
# never load. The models also have no delay, and Verilator updates a flop whose clock passes more buffers
# after its neighbor has already changed, so the outputs of flops and latches get 0.1 ns.
[ -f $cells/sg13g2_stdcell.v ] || fail "missing $cells/sg13g2_stdcell.v"
python3 - $cells/sg13g2_stdcell.v "$out/sg13g2_stdcell.v" <<'EOF' || fail "cannot prepare the cell models"
import re, sys
text = open(sys.argv[1]).read()
def wire(match):
    names = [name.strip() for name in match[2].split(",")]
    return match[0] + "".join(f"\n{match[1]}assign {name} = {name[8:]};" for name in names)
modules = []
delays = 0
for module in re.split(r"(?=^module )", text, flags=re.M):
    module = re.sub(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", wire, module, flags=re.M)
    if re.search(r"^\s*ihp_(dff|latch)", module, flags=re.M) and not re.match(r"module \w*lgcp", module):
        module, count = re.subn(r"^(\s*)buf \((Q|Q_N),", r"\1buf #(0.1) (\2,", module, flags=re.M)
        delays += count
    modules.append(module)
if "assign delayed_" not in "".join(modules) or delays == 0:
    sys.exit("the cell models have no delayed pins or no flop outputs")
open(sys.argv[2], "w").write("".join(modules))
EOF

models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_udp.v $out/sg13g2_stdcell.v"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "no bench in design.json"
for file in $models $bench tests/cases/workload.r32.hex tests/cases/workload.lane0.hex; do
  [ -f "$file" ] || fail "missing $file"
done

# The partition runs under the top's RTL, as the bench expects, with only u_ch0 from the netlist. The other
# three lanes take a renamed copy of the partition's RTL, which keeps the build to one netlist.
if [ $level = agnel_channel ]; then
  netlist agnel_channel $stage
  mkdir -p "$out/rtl"
  sed 's/^module agnel_channel\b/module agnel_channel_rtl/' rtl/channel/agnel_channel.sv > "$out/rtl/agnel_channel_rtl.sv"
  sed -E 's/^(\s*)agnel_channel (u_ch[123]) \(/\1agnel_channel_rtl \2 (/' rtl/top/agnel_ed.sv > "$out/rtl/agnel_ed.sv"
  [ $(grep -c '^\s*agnel_channel_rtl u_ch[123] (' "$out/rtl/agnel_ed.sv") -eq 3 ] \
    || fail "rtl/top/agnel_ed.sv does not instantiate u_ch1 to u_ch3 as expected"
  sources="$out/rtl/agnel_ed.sv $(ls rtl/common/*.sv) $(ls rtl/top/*.sv | grep -v '/agnel_ed.sv$')
    $(ls rtl/channel/*.sv | grep -v '/agnel_channel.sv$') $out/rtl/agnel_channel_rtl.sv $out/agnel_channel.v"
  scope=agnel_ed_tb.agnel_ed_tb.dut.u_ch0
  untraced=""
else
  netlist agnel_ed $stage
  netlist agnel_channel $channel_stage
  sources="$out/agnel_ed.v $out/agnel_channel.v"
  scope=agnel_ed_tb.agnel_ed_tb.dut
  untraced=$out/agnel_channel.v
fi

# Pins take the activity of their nets, so the cell and SRAM models need no trace, and at the top neither
# does the partition. Verilator leaves out every scope below a module that is not traced, so the bench and
# the RTL stay in.
{
  echo '`verilator_config'
  for file in $models $untraced; do
    echo "tracing_off -file \"*/${file##*/}\""
  done
} > "$out/trace.vlt"

# compile
# The generated code is compiled without optimization, which is several times quicker for a netlist of
# this size and still runs the workload in minutes.
start=$(date +%s)
verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  -j $jobs -DAGNEL_SYNC_JITTER --top-module agnel_ed_tb -Mdir "$out/obj" -Irtl/common "$out/trace.vlt" \
  $bench $sources $models scripts/power_activity.cpp \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" > "$out/verilator.log" 2>&1 \
  || { tail -20 "$out/verilator.log"; fail "compile error, see $out/verilator.log"; }
compiled=$(date +%s)
echo "compiled in $((compiled - start)) s"

# workload run, at the bench's periods
timeout $seconds "$out/obj/Vagnel_ed_tb" +test=workload +period_ns=7.5 +saif="$out/activity.saif" \
  > "$out/workload.log" 2>&1
status=$?
finished=$(date +%s)
echo "simulated in $((finished - compiled)) s"
[ $status -ne 124 ] || fail "time-out after $seconds s, see $out/workload.log"
last=$(grep -v '^- ' "$out/workload.log" | grep -v '^power activity: ' | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/workload.log"; then
  grep -m1 "BENCH FAIL" "$out/workload.log"
  fail "the workload does not pass on the netlist, see $out/workload.log"
fi
grep -E '^(FIGURE|power activity: window)' "$out/workload.log"

# toggle counts of the level's nets
python3 scripts/power_activity.py --saif "$out/activity.saif" --scope $scope --out "$out/activity.tsv" \
  || fail "no activity from $out/activity.saif"
echo "power-activity $level $stage: $out/activity.tsv"
