#!/usr/bin/env bash
# usage: scripts/power_estimate.sh LEVEL STAGE, from the repository root, after scripts/power_activity.sh
# POWER_BUILD is the build folder and POWER_THREADS the threads of openroad
set -uo pipefail

level=${1:?level}
stage=${2:?stage}
build=${POWER_BUILD:-build}
threads=${POWER_THREADS:-3}
out=$build/power_estimate/$level/$stage
activity=$out/activity.tsv
channel_summary=$build/power_estimate/agnel_channel/$stage/summary.txt
# with POWER_LIBERTY=platform the cells' liberty is the flow platform's, and the outputs go to a folder of their own
if [ "${POWER_LIBERTY:-kit}" = platform ]; then
  out=$out/platform
  channel_summary=$build/power_estimate/agnel_channel/$stage/platform/summary.txt
fi
results() { echo "$build/$1/results/ihp-sg13g2/$1/base"; }

fail() {
  echo "FAIL power-estimate $level $stage: $*"
  exit 1
}

case $level in
  agnel_channel | agnel_ed) ;;
  *) fail "unknown level, agnel_channel or agnel_ed" ;;
esac
db=$(results $level)/$stage.odb
[ -f "$db" ] || fail "missing database $db"
[ -s "$activity" ] || fail "missing activity $activity, run make power-activity first"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/summary.txt" "$out/instances.tsv" "$out/power.rpt"
start=$(date +%s)

# routed views are extracted at the typical corner as the flow's ECO stage does
spef=""
if [ $stage = 6_final ]; then
  spef=$out/$level.typ.spef
  EXTRACT_DB=$db EXTRACT_CORNER=typ EXTRACT_SPEF=$spef openroad -threads $threads -exit -no_splash \
    flow/lib/extract.tcl > "$out/extract.log" 2>&1 || fail "extraction failed, see $out/extract.log"
  [ -s "$spef" ] || fail "no parasitics in $spef"
fi

# the top counts each partition at the partition's own estimate of the same stage
channel_lib=$(results agnel_channel)/agnel_channel_typ.lib
if [ $level = agnel_ed ]; then
  [ -f "$channel_lib" ] || fail "missing $channel_lib"
  [ -f "$channel_summary" ] || fail "missing partition estimate $channel_summary"
fi

POWER_LEVEL=$level POWER_STAGE=$stage POWER_DB=$db POWER_ACTIVITY=$activity POWER_OUT=$out POWER_SPEF=$spef \
  POWER_CHANNEL_LIB=$channel_lib POWER_CHANNEL_SUMMARY=$channel_summary FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -threads $threads -exit -no_splash scripts/power_estimate.tcl > "$out/power_estimate.log" 2>&1
status=$?
grep -E '^(FAIL|power estimate|parasitics|activity|nets|pins|total|sequential|combinational|clock|macro|own|partition|block)' \
  "$out/power_estimate.log"
# a refused estimate leaves no summary, so that the top cannot count it
if [ $status -ne 0 ] || [ ! -s "$out/summary.txt" ]; then
  rm -f "$out/summary.txt"
  fail "see $out/power_estimate.log"
fi
echo "power-estimate $level $stage: $out/summary.txt in $(($(date +%s) - start)) s"
