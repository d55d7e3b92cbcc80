#!/bin/sh
# ======================================================================
# run_smoke.sh
# Builds and runs the top-level smoke test
# ======================================================================
# Usage: tests/top/run_smoke.sh LANE_FILE_LIST [PLUSARGS...]
set -e
cd "$(dirname "$0")/../.."
lane_list=$1
shift
out=${SMOKE_BUILD:-build/top_rtl/smoke}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  -DFUNCTIONAL --top-module xbc_top_smoke_tb --Mdir $out/obj \
  -f tests/top/top_files.f -f "$lane_list" \
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  tests/top/xbc_top_smoke_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
status=0
# Both clk_wb speed grades
for period in 6.667 7.512; do
  echo "clk_wb $period ns"
  $out/obj/Vxbc_top_smoke_tb +period_ns=$period "$@" | tee $out/run_$period.log
  grep -q "^clk_wb period $period ns" $out/run_$period.log || status=1
  grep -q "^BENCH PASS" $out/run_$period.log || status=1
done
exit $status
