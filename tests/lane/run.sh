#!/usr/bin/env bash
# ======================================================================
# run.sh
# Builds and runs a lane bench
# ======================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bench_file=${1:-$here/lane_tb.sv}
bench=$(basename "$bench_file" .sv)
rtl=${LANE_RTL:-$root/rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
build=${LANE_BUILD:-$root/build/lane_rtl/$bench}
seed=${SEED:-1}

# Lane sources in compile order
sources=()
for name in xbc_trig_pkg xbc_lane_pkg xbc_clock_gate xbc_sram_2p xbc_lane_input \
            xbc_lane_context_state xbc_lane_sequencer xbc_lane_delay_line xbc_lane_tap_engine xbc_lane_combiner \
            xbc_lane_carrier xbc_lane_slicer xbc_lane_timing_error \
            xbc_lane_rotator xbc_lane_output xbc_lane; do
  sources+=("$rtl/$name.sv")
done

# Reference model and stimulus of the benches that check against it
sources+=("$root/tb/xbc_model_pkg.sv" "$root/tb/xbc_tb_stimulus_pkg.sv")

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  --assert --top-module "$bench" \
  --Mdir "$build/obj" \
  -DFUNCTIONAL \
  "${sources[@]}" "$bench_file" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/compile.log" 2>&1 || { tail -40 "$build/compile.log"; echo "$bench: build failed"; exit 1; }

"$build/obj/V$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 "${@:2}" | tee "$build/run.log"

# A run that ends without its verdict line fails
grep -q -e ": PASS$" -e "^BENCH PASS$" "$build/run.log" || { echo "$bench: no pass verdict"; exit 1; }
