#!/bin/sh
# ======================================================================
# run_clock_mux_random.sh
# Builds and runs the random clock mux test
# ======================================================================
set -e
cd "$(dirname "$0")/../.."
out=${CLOCK_MUX_RANDOM_BUILD:-build/top_rtl/clock_mux_random}
rtl=${CLOCK_MUX_RTL:-rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module xbc_top_clock_mux_random_tb --Mdir $out/obj \
  $rtl/xbc_sync.sv $rtl/xbc_reset_sync.sv $rtl/xbc_clock_gate.sv $rtl/xbc_clock_or.sv $rtl/xbc_clock_mux2.sv \
  $rtl/xbc_top_clock_mux.sv \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  tests/top/xbc_top_clock_mux_random_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Every flop powers up random, from the seed of the run. A run passes
# with its summary at the seed, period and variant asked, no failure
# counted and BENCH PASS as its last bench line.
runs=0
passed=0
run_seed() {
  period=$1
  seed=$2
  variant=$3
  shift 3
  log=$out/run_${variant:+brief_}${period}_$seed.log
  timeout 60 $out/obj/Vxbc_top_clock_mux_random_tb +period_ns=$period +seed=$seed \
    +verilator+rand+reset+2 +verilator+seed+$seed "$@" > $log 2>&1 || true
  runs=$((runs + 1))
  summary=$(grep "^seed $seed, clk_wb $period ns, $variant[0-9]" $log || true)
  verdict=$(grep "^BENCH " $log | tail -n 1 || true)
  if [ -n "$summary" ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $log \
      && echo "$summary" | grep -q ", 0 foreign, 0 missed, 0 short phases, "; then
    passed=$((passed + 1))
  else
    echo "${summary:-seed $seed, clk_wb $period ns, ${variant}no summary}"
    grep "^FAIL" $log | head -n 3 || true
    echo "${verdict:-BENCH FAIL: no verdict}"
  fi
}

for period in 6.667 7.512; do
  passed_before=$passed
  seed=1
  while [ $seed -le 100 ]; do
    run_seed $period $seed "" "$@"
    seed=$((seed + 1))
  done
  echo "clk_wb $period ns: $((passed - passed_before)) of 100 runs passed"
done

# Brief runs and stops, so that a source switched away from often comes
# back for a few rises only
for period in 6.667 7.512; do
  passed_before=$passed
  seed=1001
  while [ $seed -le 1100 ]; do
    run_seed $period $seed "brief intervals, " +brief "$@"
    seed=$((seed + 1))
  done
  echo "clk_wb $period ns, brief intervals: $((passed - passed_before)) of 100 runs passed"
done
echo "clock mux random: $passed of $runs runs passed"
[ $passed -eq $runs ]
