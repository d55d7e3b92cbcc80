#!/usr/bin/env bash
# ======================================================================
# run.sh
# Builds and runs the mode-switch simulation
# ======================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources of the top, the repository's RTL unless given
if [ -n "${XBC_TOP_SOURCES:-}" ]; then
  read -r -a sources <<< "$XBC_TOP_SOURCES"
else
  mapfile -t sources < <(ls "$root"/rtl/*_pkg.sv 2>/dev/null; ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$')
fi

# The mux output nets, the only internal probes of the bench
core_probe=${CLK_CORE_PATH:-dut.clk_core}
register_probe=${CLK_REGISTER_PATH:-dut.clk_register}
build=${XBC_BUILD:-$root/build/mode_switch/run}
seed=${SEED:-1}

# The kit's cell models compile here with their specify blocks ignored,
# which leaves every cell at zero delay.
mkdir -p "$build"
verilator --binary --timing -j 2 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module mode_switch_tb \
  -DCLK_CORE_PATH="$core_probe" \
  -DCLK_REGISTER_PATH="$register_probe" \
  --Mdir "$build/obj" \
  "$here/mode_switch_tb.sv" \
  "${sources[@]}" \
  -v "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  -v "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -v "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/compile.log" 2>&1 || { tail -40 "$build/compile.log"; echo "mode switch: build failed"; exit 1; }

# Both speed grades of clk_wb from one build, side by side. Flops and
# memories start from random values.
periods="6.667 7.512"
declare -A status
for period in $periods; do
  "$build/obj/Vmode_switch_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +period_ns="$period" > "$build/run_$period.log" 2>&1 &
  status[$period]=$!
done
for period in $periods; do
  if wait "${status[$period]}"; then status[$period]=0; else status[$period]=$?; fi
done

# Every case line carries a verdict, and the summary counts them all
overall=0
summaries=()
for period in $periods; do
  log=$build/run_$period.log
  grep -E '^case [0-9]+ ' "$log" | sed "s/^/$period ns: /" || true
  number='([0-9.]+|none)'
  pattern="^mode switch at ([0-9.]+) ns: ([0-9]+) of ([0-9]+) cases passed, shortest phase $number ns of [0-9.]+, worst settle $number ns of [0-9.]+, $number ns with the old source stopping inside the switch\$"
  summary=$(grep -E "$pattern" "$log" | tail -1 || true)
  cases=$(grep -cE '^case [0-9]+ .*: (PASS|FAIL( \(.*\))?)$' "$log" || true)
  passes=$(grep -cE '^case [0-9]+ .*: PASS$' "$log" || true)
  problem=""
  if [ -z "$summary" ]; then
    problem="no summary line"
  elif [[ "$summary" =~ $pattern ]]; then
    if [ "${BASH_REMATCH[1]}" != "$period" ]; then
      problem="ran at ${BASH_REMATCH[1]} ns"
    elif [ "${BASH_REMATCH[3]}" -ne "$cases" ] || [ "${BASH_REMATCH[2]}" -ne "$passes" ]; then
      problem="summary disagrees with $passes of $cases case lines"
    elif [ "$cases" -eq 0 ] || [ "$passes" -ne "$cases" ]; then
      problem="$((cases - passes)) cases failed"
    fi
  fi
  if [ -z "$problem" ] && [ "${status[$period]}" -ne 0 ]; then
    problem="simulation exit ${status[$period]}"
  fi
  if [ -n "$problem" ]; then
    grep -vE '^case [0-9]+ |^mode switch at ' "$log" | tail -20 || true
    summaries+=("mode switch at $period ns: FAIL, $problem")
    [ -n "$summary" ] && summaries+=("$summary")
    overall=1
  else
    summaries+=("$summary")
  fi
done
printf '%s\n' "${summaries[@]}"
[ "$overall" -eq 0 ] || { echo "mode switch: FAIL"; exit 1; }
echo "mode switch: PASS at $periods ns"
