#!/usr/bin/env bash
# ======================================================================
# run.sh
# Proves the delay line against a plain shift register
# ======================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${DELAY_LINE_BUILD:-$root/build/delay_line}
limit=${DELAY_LINE_TIMEOUT:-900}
rtl=$root/rtl/xbc_lane_delay_line.sv

mkdir -p "$build/sources"

# One proof, with its verdict line. Induction needs two solver steps per
# edge of the full line, and a few more edges for an unreachable bank
# select above BANKS - 1 to wrap. The Verilog frontend reads the files
# because the slang frontend takes no $global_clock.
prove() {
  local name=$1 expect=$2 width=$3 banks=$4 depth=$5 lead=$6 design=$7
  local stages=$((lead + banks * depth + 1))
  local job=$build/$name
  cat > "$job.sby" <<SBY
[options]
mode prove
depth $((2 * stages + 16))
multiclock on
timeout $limit

[engines]
smtbmc yices

[script]
read_verilog -sv -formal delay_line_check.sv delay_line_reference.sv slgcp_model.sv xbc_clock_gate.sv xbc_lane_delay_line.sv
chparam -set WIDTH $width -set BANKS $banks -set DEPTH $depth -set LEAD $lead delay_line_check
prep -top delay_line_check

[files]
$here/delay_line_check.sv
$here/delay_line_reference.sv
$here/slgcp_model.sv
$root/rtl/xbc_clock_gate.sv
$design
SBY

  local start=$SECONDS
  timeout --kill-after=30 $((limit + 60)) sby -f -d "$job" "$job.sby" > "$job.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local result=ERROR
  if [ "$status" -eq 0 ] && grep -q 'successful proof by k-induction' "$job.log" \
     && grep -q 'DONE (PASS, rc=0)' "$job.log"; then
    result=PASS
  elif [ "$status" -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' "$job.log" \
       && grep -q 'failed assertion' "$job.log"; then
    result=FAIL
  elif grep -q 'DONE (TIMEOUT' "$job.log" || [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    result=TIMEOUT
  fi

  local note="expected $expect"
  [ "$result" = "$expect" ] || { note="expected $expect, see $job.log"; failures=$((failures + 1)); }
  printf '%-20s %2d x %d x %d lead %d  %-7s %4d s  %s\n' \
    "$name" "$width" "$banks" "$depth" "$lead" "$result" "$seconds" "$note"
}

failures=0

# The tap engine's instances must be the proved sets, with the stages of
# the shift registers that they replace: vector 16, tap 18, written taps
# 7 and 8
engine=$root/rtl/xbc_lane_tap_engine.sv
expected="u_vector_delay 20 5 3 0 16
u_tap_delay 28 8 2 1 18
u_forward_previous 28 3 2 0 7
u_forward_second 28 3 2 1 8"
found=$(awk '
  /xbc_lane_delay_line #\(/ { inside = 1; width = banks = depth = lead = ""; next }
  inside && /\.WIDTH/ { gsub(/[^0-9]/, "", $0); width = $0 }
  inside && /\.BANKS/ { gsub(/[^0-9]/, "", $0); banks = $0 }
  inside && /\.DEPTH/ { gsub(/[^0-9]/, "", $0); depth = $0 }
  inside && /\.LEAD/ { gsub(/[^0-9]/, "", $0); lead = $0 }
  inside && /\) u_/ { name = $2; print name, width, banks, depth, lead, lead + banks * depth + 1; inside = 0 }
' "$engine")
if [ "$found" = "$expected" ]; then
  printf '%-20s %s\n' instances "PASS, the tap engine's four lines are the proved sets"
else
  printf '%-20s %s\n' instances "FAIL, the tap engine's lines differ from the proved sets:"
  printf '%s\n' "$found" | sed 's/^/    /'
  failures=$((failures + 1))
fi

# Parameter sets of the tap engine
while read -r instance width banks depth lead stages; do
  prove "${instance#u_}" PASS "$width" "$banks" "$depth" "$lead" "$rtl"
done <<< "$expected"

# Bad input, the bank select wrapping one bank early
mutant=$build/sources/xbc_lane_delay_line.sv
sed "s/(bank_select == SELECT_WIDTH'(BANKS - 1))/(bank_select == SELECT_WIDTH'(BANKS - 2))/" "$rtl" > "$mutant"
if cmp -s "$rtl" "$mutant"; then
  printf '%-20s mutation not applied  FAIL\n' bank_select_mutant
  failures=$((failures + 1))
else
  prove bank_select_mutant FAIL 20 5 3 0 "$mutant"
fi

if [ "$failures" -ne 0 ]; then
  echo "delay line: FAIL, $failures cases not as expected"
  exit 1
fi
echo "delay line: PASS, 4 proofs and the bad case as expected"
