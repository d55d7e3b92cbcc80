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

# The mux output net, the one internal probe of the bench
probe=${CLK_CORE_PATH:-dut.clk_core}
build=${XBC_BUILD:-$root/build/mode_switch/run}
seed=${SEED:-1}

# The kit's cell models compile here with their specify blocks ignored,
# which leaves every cell at zero delay.
mkdir -p "$build"
verilator --binary --timing -j 2 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module mode_switch_tb \
  -DCLK_CORE_PATH="$probe" \
  --Mdir "$build/obj" \
  "$here/mode_switch_tb.sv" \
  "${sources[@]}" \
  -v "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  -v "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -v "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/compile.log" 2>&1 || { tail -40 "$build/compile.log"; echo "mode switch: build failed"; exit 1; }

status=0
# Flops and memories start from random values
"$build/obj/Vmode_switch_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run.log" || status=$?

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "mode switch: FAIL"
  exit 1
fi
if ! [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "mode switch: FAIL"
  exit 1
fi
echo "mode switch: PASS"
