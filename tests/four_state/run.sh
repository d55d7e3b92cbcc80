#!/usr/bin/env bash
# ======================================================================
# run.sh
# Runs the four-state reset simulation of the top
# ======================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
simulator=${FOUR_STATE_SIMULATOR:-$root/tools/four_state.sh}
build=${XBC_BUILD:-$root/build/four_state/run}
seed=${SEED:-1}

# Sources of the top, the repository's RTL unless given
if [ -n "${XBC_TOP_SOURCES:-}" ]; then
  read -r -a sources <<< "$XBC_TOP_SOURCES"
else
  mapfile -t sources < <(ls "$root"/rtl/*_pkg.sv 2>/dev/null; ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$')
fi

# File list. A netlist run leaves the scan outputs unchecked.
mkdir -p "$build"
{
  if [ "${FOUR_STATE_NETLIST:-0}" = 1 ]; then
    echo "+define+FOUR_STATE_NETLIST"
  fi
  printf '%s\n' "${sources[@]}"
  echo "$here/four_state_tb.sv"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "-v $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "-v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/files.f"

status=0
"$simulator" "$build/files.f" four_state_tb "$seed" 2>&1 | tee "$build/run.log" || status=$?

if [ "$status" -ne 0 ] || ! grep -q '^four-state: .*PASS$' "$build/run.log"; then
  echo "four-state: FAIL"
  exit 1
fi
