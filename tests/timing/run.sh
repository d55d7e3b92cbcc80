#!/usr/bin/env bash
# ======================================================================
# run.sh
# Runs the timed top simulation at the slow and fast corners
# ======================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timing=${TIMING_DIR:-$root/build/timing}
netlist=${TIMING_NETLIST:-$root/build/xbc_top/final/xbc_top.v}
corners=${TIMING_CORNERS:-slow fast}

# clk_wb at the 150 MHz grade that sign-off times, unless given
period=${TIMING_PERIOD:-6.667}

# The SRAM model keeps its timing checks, so FUNCTIONAL stays undefined.
# The lanes stand as a port model.
mkdir -p "$timing"
[ -f "$netlist" ] || { echo "timed simulation: FAIL, no netlist $netlist"; exit 1; }
{
  echo "$here/timing_tb.sv"
  echo "$here/lane_ports.sv"
  echo "$netlist"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "-v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$timing/files.f"

# Both corners side by side, each with its own SDF
declare -A status
for corner in $corners; do
  variable=TIMING_SDF_${corner^^}
  sdf=${!variable:-$timing/xbc_top_$corner.sdf}
  delays=$([ "$corner" = fast ] && echo min || echo max)
  if [ ! -f "$sdf" ]; then
    echo "no SDF $sdf" > "$timing/run_$corner.log"
    status[$corner]=1
    continue
  fi

  # An SDF older than the netlist may name cells that are gone
  if [ "$netlist" -nt "$sdf" ]; then
    echo "SDF $sdf is older than $netlist" > "$timing/run_$corner.log"
    status[$corner]=1
    continue
  fi
  rm -f "$timing/checks_$corner.txt"
  make -s --no-print-directory -C "$root" -f tools/tools.mk timed-run \
    TIMED_FILES="$timing/files.f" TIMED_TOP=timing_tb TIMED_SDF="$sdf" TIMED_SCOPE=timing_tb.dut \
    TIMED_DELAYS="$delays" TIMED_CHECKS="$timing/checks_$corner.txt" TIMED_ARGS="+corner=$corner +period_ns=$period" \
    > "$timing/run_$corner.log" 2>&1 &
  status[$corner]=$!
done
for corner in $corners; do
  if [ "${status[$corner]}" != 1 ]; then
    if wait "${status[$corner]}"; then status[$corner]=0; else status[$corner]=$?; fi
  fi
done

# Each violation is counted in the case whose window holds it. Guarded
# ones fail a case inside its rule: the table macro, the source clock
# gates and every pulse width. The table's pin flops are counted apart,
# since the core reset reaches them at any phase by design.
sort_checks() {
  awk -F'\t' '
    FNR == NR {
      if ($0 ~ /^case /) {
        lines[++count] = $0
        cut[count] = 0
        if (match($0, /, window [0-9.]+\.\.[0-9.]+ ns: /)) {
          split(substr($0, RSTART + 9, RLENGTH - 9), bounds, /\.\.| /)
          start[count] = bounds[1] + 0
          stop[count] = bounds[2] + 0
          cut[count] = RSTART + RLENGTH
        }
      }
      next
    }
    FNR > 1 {
      time = $1 / 1000.0
      for (i = 1; i <= count; i++) {
        if (time >= start[i] && time <= stop[i]) {
          if ($2 ~ /u_context_table\.u_sram\.u_macro|u_clock_mux\.u_gate_/ || $4 == "$width") {
            guarded[i]++
          } else if ($2 ~ /u_context_table\.(select|write|read)_q/) {
            table[i]++
          } else {
            other[i]++
          }
          break
        }
      }
    }
    END {
      for (i = 1; i <= count; i++) {
        line = lines[i]
        if (cut[i] == 0) {
          print line
          continue
        }
        head = substr(line, 1, cut[i] - 3)
        verdict = substr(line, cut[i])
        extra = ""
        if (guarded[i] > 0) {
          extra = guarded[i] " guarded timing violations"
          if (verdict == "PASS") {
            verdict = "FAIL (" extra ")"
          } else if (verdict ~ /^SEEN \(no fault;/) {
            sub(/no fault/, extra, verdict)
          } else if (verdict ~ /^SEEN /) {
            sub(/; /, ", " extra "; ", verdict)
          } else {
            verdict = substr(verdict, 1, length(verdict) - 1) ", " extra ")"
          }
        }
        printf "%s, checks %d guarded %d table %d other: %s\n", head, guarded[i] + 0, table[i] + 0, other[i] + 0, verdict
      }
    }' "$1" "$2"
}

overall=0
for corner in $corners; do
  log=$timing/run_$corner.log
  checks=$timing/checks_$corner.txt
  sorted=$timing/cases_$corner.txt
  problem=""
  if [ ! -f "$checks" ]; then
    problem="no timing check report"
    : > "$sorted"
  else
    sort_checks "$log" "$checks" > "$sorted"
  fi
  cat "$sorted"

  # Annotation counts, each case line parsed, and the summary
  annotation=$(grep -E '^\[sdf\] ' "$log" | head -1 || true)
  case_pattern='^case [0-9]+ [A-Za-z0-9-]+ (inside|outside) .*, window [0-9.]+\.\.[0-9.]+ ns, checks [0-9]+ guarded [0-9]+ table [0-9]+ other: (PASS|FAIL \(.*\)|SEEN \(.*; .*\))$'
  pattern="^timed $corner: ([0-9]+) of ([0-9]+) inside cases passed, ([0-9]+) outside cases, ([0-9]+) with a fault, .*, clk_wb $period ns$"
  summary=$(grep -E "$pattern" "$log" | tail -1 || true)
  lines=$(grep -c '^case ' "$sorted" || true)
  parsed=$(grep -cE "$case_pattern" "$sorted" || true)
  inside=$(grep -cE '^case [0-9]+ [A-Za-z0-9-]+ inside ' "$sorted" || true)
  passes=$(grep -cE '^case [0-9]+ [A-Za-z0-9-]+ inside .*: PASS$' "$sorted" || true)
  outside=$(grep -cE '^case [0-9]+ [A-Za-z0-9-]+ outside ' "$sorted" || true)
  seen=$(grep -cE '^case [0-9]+ [A-Za-z0-9-]+ outside .*: SEEN \(no fault; .*\)$' "$sorted" || true)
  if [ -z "$problem" ] && [ -z "$annotation" ]; then
    problem="no SDF annotation"
  elif [ -z "$problem" ] && ! [[ "$annotation" =~ \(0\ not\ found,\ 0\ CELLTYPE\ mismatch\) ]]; then
    problem="SDF cells not matched"
  elif [ -z "$problem" ] && ! [[ "$annotation" =~ parse\ errors\ 0\; ]]; then
    problem="SDF parse errors"
  elif [ -z "$problem" ] && ! [[ "$annotation" =~ INTERCONNECT/PORT\ [0-9]+\ \([0-9]+\ applied,\ 0\ unresolved\) ]]; then
    problem="SDF wires not resolved"
  fi
  if [ -z "$problem" ]; then
    if [ -z "$summary" ]; then
      problem="no summary line"
    elif [ "$parsed" -ne "$lines" ]; then
      problem="$((lines - parsed)) case lines not parsed"
    elif [[ "$summary" =~ $pattern ]]; then
      if [ "${BASH_REMATCH[2]}" -ne "$inside" ] || [ "${BASH_REMATCH[3]}" -ne "$outside" ]; then
        problem="summary disagrees with $inside inside and $outside outside case lines"
      elif [ "$inside" -eq 0 ] || [ "$passes" -ne "$inside" ]; then
        problem="$((inside - passes)) of $inside inside cases failed"
      fi
    fi
  fi
  if [ -z "$problem" ] && [ "${status[$corner]}" -ne 0 ]; then
    problem="simulation exit ${status[$corner]}"
  fi
  echo "$annotation"
  if [ -n "$problem" ]; then
    grep -vE '^case |^\[sdf\] ' "$log" | tail -20 || true
    echo "timed $corner: FAIL, $problem"
    [ -n "$summary" ] && echo "$summary"
    overall=1
  else
    echo "$summary"
    echo "timed $corner: PASS at clk_wb $period ns, $passes of $inside inside cases, $((outside - seen)) of $outside outside cases with a fault"
  fi
done
exit $overall
