#!/usr/bin/env bash
# ======================================================================
# run.sh
# Scan shift simulation of the final netlists
# ======================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$project/build}")
out=$(realpath -m "${SCAN_OUT:-$build/scan_shift}")
threads=${THREADS:-4}
levels=${SCAN_LEVELS:-lane top}
lane_netlist=$(realpath -m "${SCAN_LANE_NETLIST:-$build/xbc_lane/final/xbc_lane.v}")
top_netlist=$(realpath -m "${SCAN_TOP_NETLIST:-$build/xbc_top/final/xbc_top.v}")
lane_chains=$(realpath -m "${SCAN_LANE_CHAINS:-$build/xbc_lane/place/scan_chains.rpt}")
top_chains=$(realpath -m "${SCAN_TOP_CHAINS:-$build/xbc_top/place/scan_chains.rpt}")
cell_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib

for path in "$lane_netlist" "$lane_chains" "$cell_dir/sg13g2_stdcell_typ_1p20V_25C.lib"; do
    [ -r "$path" ] || { echo "scan: FAIL, missing $path"; exit 1; }
done
case " $levels " in
    *" top "*)
        for path in "$top_netlist" "$top_chains"; do
            [ -r "$path" ] || { echo "scan: FAIL, missing $path"; exit 1; }
        done ;;
esac
mkdir -p "$out"

# Cell models
# Functions come from the typical Liberty. Its clock gate has a state
# table that the generator skips, so that cell has a model of its own.
# The SRAMs are empty shells: no chain runs through them, and in shift
# every flop takes its scan input.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_dir/sg13g2_stdcell_typ_1p20V_25C.lib; \
             write_verilog -noattr $out/cells.v" > "$out/models.log" 2>&1
yosys -q -p "read_liberty -lib $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
             $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
             write_verilog -noattr -blackboxes $out/srams.v" >> "$out/models.log" 2>&1

# Chain lengths in registers, from the stitching reports
lengths() {
    awk '/^chain [0-9]+ scan_in/ { for (i = 1; i < NF; i++) if ($i == "registers") print $2, $(i + 1) }' "$1" \
        | sort -n | awk '{ print $2 }' | paste -sd, -
}
lane_lengths=$(lengths "$lane_chains")
top_own=$(lengths "$top_chains")
[ "$(echo "$lane_lengths" | tr ',' '\n' | wc -l)" -eq 6 ] || { echo "scan: FAIL, lane report lists no 6 chains"; exit 1; }
[ "$(echo "$top_own" | tr ',' '\n' | wc -l)" -eq 4 ] || { echo "scan: FAIL, top report lists no 4 chains"; exit 1; }

# Top chains 6L to 6L+5 run through lane L, 24 to 27 through the top
top_lengths=$(for lane in 0 1 2 3; do echo "$lane_lengths"; done | paste -sd, -),$top_own

status=0
for level in $levels; do
    work="$out/$level"
    rm -rf "$work/obj"
    mkdir -p "$work"
    if [ "$level" = top ]; then
        sources=("$top_netlist" "$lane_netlist")
        top_module=xbc_top
        define=-DLEVEL_TOP
        expected=$top_lengths
    else
        sources=("$lane_netlist")
        top_module=xbc_lane
        define=
        expected=$lane_lengths
    fi
    echo "scan: $level ${sources[*]}"

    # Netlists are zero-delay, so every flop on one edge samples together
    if ! timeout 3600 verilator --cc --exe --build -j "$threads" -O1 --top-module "$top_module" --prefix Vdut \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
            --x-initial unique --x-assign unique \
            -CFLAGS "-O1 $define" --Mdir "$work/obj" \
            "$out/cells.v" "$here/sg13g2_slgcp_1.v" "$out/srams.v" "${sources[@]}" "$here/bench.cpp" \
            > "$work/build.log" 2>&1; then
        echo "scan: $level FAIL, the bench did not build (see $work/build.log)"
        status=1
        continue
    fi

    # Random start state in every flop and latch; a time-out fails
    if timeout 600 "$work/obj/Vdut" +verilator+seed+7 +verilator+rand+reset+2 "+lengths=$expected" > "$work/run.log" 2>&1; then
        tail -1 "$work/run.log"
        echo "scan: $level PASS"
    else
        grep -E 'FAIL|Error|error' "$work/run.log" | head -30
        echo "scan: $level FAIL (see $work/run.log)"
        status=1
    fi
done
exit $status
