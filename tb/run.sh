#!/bin/sh
# usage: tb/run.sh [RUN ...], from the repository root; TB_RTL names another copy of rtl/ (default rtl)
set -u

build=${TB_BUILD:-build/tb}
rtl=${TB_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
runs=${*:-"workload upat_last upat_recurring reset_core reset_rx reset_apb bursty hist_merge hist_access fec_drift zero_data registers"}

mkdir -p $build
verilator --binary --timing -Wno-fatal -j ${TB_JOBS:-4} --top-module agnel_ed_tb -Mdir $build/obj -I$rtl/common \
  -DAGNEL_SYNC_JITTER tb/agnel_ed_tb.sv tb/agnel_sync_jitter.sv $rtl/common/*.sv $rtl/channel/*.sv $rtl/top/*.sv \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v > $build/verilator.log 2>&1 || {
  tail -20 $build/verilator.log
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for run in $runs; do
  # the plusargs of design.json
  extra=""
  [ "$run" = reset_rx ] && extra="+sync_jitter +sync_late=u_rx_ready_sync"
  timeout 120 $build/obj/Vagnel_ed_tb +test=$run $extra +period_ns=7.5 > $build/$run.log 2>&1
  last=$(grep -v '^- ' $build/$run.log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $build/$run.log; then
    passed=$((passed + 1))
    echo "pass $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(grep -m1 'BENCH FAIL' $build/$run.log)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
