#!/usr/bin/env bash
# ======================================================================
# run.sh
# Builds and runs the review benches
# ======================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
sources=${REVIEW_SOURCES:-$root}
benches=${REVIEW_BENCHES:-reset_edge switch_back register_reset}
plusargs=${REVIEW_ARGS:-}
mkdir -p "${REVIEW_BUILD:-$root/build/review}"
build=$(cd "${REVIEW_BUILD:-$root/build/review}" && pwd)

# Sources of the top, in the design file's order
mapfile -t files < <("${PYTHON:-python3}" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/xbc_top.json")
if [ "${#files[@]}" -eq 0 ]; then
  echo "review: designs/xbc_top.json lists no files"
  exit 1
fi
for file in "${files[@]}"; do
  [ -f "$sources/$file" ] || { echo "review: missing $sources/$file"; exit 1; }
done

# One run of the simulator per bench and clk_wb speed grade, through the
# tool include
periods="6.667 7.512"
run_rule='review-run: ; $(call simulate,$(REVIEW_LIST),$(REVIEW_TOP),1,$(REVIEW_PLUSARGS))'
status=0
for bench in $benches; do
  list=$build/${bench}_files.txt
  printf '%s\n' "${files[@]/#/$sources/}" "$here/${bench}_tb.sv" > "$list"
  for period in $periods; do
    log=$build/${bench}_$period.log
    started=$(date +%s%N)
    code=0
    make -s -C "$root" -f tools/tools.mk --eval="$run_rule" review-run \
      THREADS="${THREADS:-2}" REVIEW_LIST="$list" REVIEW_TOP="${bench}_tb" \
      REVIEW_PLUSARGS="+period_ns=$period $plusargs" > "$log" 2>&1 || code=$?
    milliseconds=$(( ($(date +%s%N) - started) / 1000000 ))
    seconds=$(printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000)))

    # A run passes on its last line, with its summary at the period asked
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 || true)
    failed=$(grep -cE '^case [0-9]+.*: FAIL' "$log" || true)
    summary=$(grep -E "^(reset edge|switch back|register reset) at $period ns: " "$log" || true)
    [ -n "$summary" ] && echo "$summary"
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$failed" -eq 0 ] && [ -n "$summary" ]; then
      echo "review: $bench at $period ns: PASS in $seconds s ($log)"
    else
      grep -E '^case [0-9]+.*: FAIL' "$log" | head -n 20 || true
      [ -n "$summary" ] || echo "review: $bench: no summary at $period ns"
      echo "review: $bench at $period ns: FAIL in $seconds s, exit $code, $failed cases failed, last line: $last ($log)"
      status=1
    fi
  done
done
exit $status
