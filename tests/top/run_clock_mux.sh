#!/bin/sh
# ======================================================================
# run_clock_mux.sh
# Builds and runs the core clock mux test at several phases
# ======================================================================
set -e
cd "$(dirname "$0")/../.."
out=${CLOCK_MUX_BUILD:-build/top_rtl/clock_mux}
rtl=${CLOCK_MUX_RTL:-rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The clk_nb flops set at power-up, the only internal names of the bench.
# An empty CLAIM_NB_PATH builds the bench for a mux without a claim.
force_path=${FORCE_WB_PATH:-dut.force_wb}
enable_path=${ENABLE_NB_PATH:-dut.u_enable_nb_sync.q}
claim_path=${CLAIM_NB_PATH-dut.claim_nb}
claim_define=${claim_path:+-DCLAIM_NB_PATH=$claim_path}

mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module xbc_top_clock_mux_tb --Mdir $out/obj \
  -DFORCE_WB_PATH=$force_path -DENABLE_NB_PATH=$enable_path $claim_define \
  $rtl/xbc_sync.sv $rtl/xbc_reset_sync.sv $rtl/xbc_clock_gate.sv $rtl/xbc_clock_or.sv $rtl/xbc_clock_mux2.sv \
  $rtl/xbc_top_clock_mux.sv \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  tests/top/xbc_top_clock_mux_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
status=0
runs=0
failed=0

# A run passes with its summary at the period asked, BENCH PASS and the
# line asked for, if any
judge() {
  runs=$((runs + 1))
  if ! grep -q "^clk_wb period $2 ns" $1 || ! grep -q "^BENCH PASS" $1 || ! grep -q "${3:-^BENCH PASS}" $1; then
    status=1
    failed=$((failed + 1))
  fi
}

# Both clk_wb speed grades, the old source stopped 200 ns and 40 ns
# before the MODE write
for period in 6.667 7.512; do
  for lead in 200 40; do
    for offset in 0.4:0.0 1.7:2.2 3.1:6.1 4.6:1.3 6.2:3.9 7.9:7.0 9.3:5.1 10.1:0.8; do
      nb=${offset%:*}
      wb=${offset#*:}
      log=$out/run_${period}_${lead}_$offset.log
      echo "clk_wb $period ns, stop lead $lead ns, clk_nb offset $nb ns, clk_wb offset $wb ns"
      $out/obj/Vxbc_top_clock_mux_tb +period_ns=$period +lead=$lead +nb_offset=$nb +wb_offset=$wb "$@" > $log 2>&1 || true
      grep -E "settled|FAIL|shortest" $log || true
      judge $log $period
    done
  done
done

# Wideband-only board: clk_nb low from time 0, the clk_nb side's force,
# enable and claim at each power-up value, every other flop random
seed=1
starts="0:0:0 0:0:1 0:1:0 0:1:1 1:0:0 1:0:1 1:1:0 1:1:1"
[ -n "$claim_path" ] || starts="0:0 0:1 1:0 1:1"
for period in 6.667 7.512; do
  for start in $starts; do
    for reset in 200:0.0 400:3.7 263.1:5.2; do
      force=${start%%:*}
      enable=${start#*:}
      enable=${enable%%:*}
      claim=${start##*:}
      [ -n "$claim_path" ] || claim=0
      length=${reset%:*}
      wb=${reset#*:}
      log=$out/wideband_${period}_${start}_$length.log
      echo "clk_wb $period ns, wideband only, force_wb $force enable_nb $enable claim_nb $claim, rst_core_n $length ns, clk_wb offset $wb ns, seed $seed"
      $out/obj/Vxbc_top_clock_mux_tb +wideband_only +period_ns=$period +force_wb=$force +enable_nb=$enable \
        +claim_nb=$claim +reset_length=$length +wb_offset=$wb +verilator+rand+reset+2 +verilator+seed+$seed "$@" \
        > $log 2>&1 || true
      grep -E "power-up state|settled|FAIL|shortest" $log || true
      judge $log $period
      seed=$((seed + 1))
    done
  done
done

# Both sources stopped, the second k of its own rises after the first
# one's last edge, then the switch away from it and its resume. At
# 6.667 ns the offset puts a clk_wb rise 1.865 ns after the last clk_nb
# fall.
for period in 6.667 7.512; do
  for first in nb wb; do
    for levels in low:low low:high high:low high:high; do
      for edges in 2 3 4 5 6 7 8 9 10 11 14 50 150; do
        first_level=${levels%:*}
        second_level=${levels#*:}
        log=$out/stopped_${period}_${first}_${levels}_$edges.log
        echo "clk_wb $period ns, clk_$first stopped $first_level first, the other stopped $second_level $edges rises later"
        $out/obj/Vxbc_top_clock_mux_tb +period_ns=$period +stop_first=$first +first_level=$first_level \
          +second_level=$second_level +second_edges=$edges +stop_time=1200 +wb_offset=0.06 "$@" > $log 2>&1 || true
        grep -E "^check|^BENCH FAIL|FAIL: .*settled" $log || true
        judge $log $period "^check B, .*: PASS"
      done
    done
  done
done

# The old source stopped with its gate on, the switch away from it, then
# its resume for 1 to 5 of its own rises, a stop at either level and
# another resume some time later or none. From run to run the first
# resume steps through 7 points 1.3 ns apart, to meet the new source at
# several phases.
index=0
for period in 6.667 7.512; do
  for old in wb nb; do
    for levels in low:low low:high high:low high:high; do
      for rises in 1 2 3 4 5; do
        for resume in none 10 20 25 36; do
          old_level=${levels%:*}
          burst_level=${levels#*:}
          step=$((index * 13 % 91))
          delay=$((1000 + step / 10)).$((step % 10))
          index=$((index + 1))
          again="stays stopped"
          resume_argument=
          if [ $resume != none ]; then
            again="back $resume ns later"
            resume_argument=+burst_resume=$resume
          fi
          log=$out/burst_${period}_${old}_${levels}_${rises}_$resume.log
          echo "clk_wb $period ns, clk_$old stopped $old_level, back $delay ns after the write for $rises rises, stopped $burst_level, $again"
          $out/obj/Vxbc_top_clock_mux_tb +period_ns=$period +burst_old=$old +old_level=$old_level \
            +burst_rises=$rises +burst_level=$burst_level +burst_delay=$delay $resume_argument "$@" > $log 2>&1 || true
          grep -E "^check|^BENCH FAIL|FAIL: .*settled" $log || true
          judge $log $period "^check D, .*: PASS"
        done
      done
    done
  done
done
echo "clock mux: $((runs - failed)) of $runs runs passed"
exit $status
