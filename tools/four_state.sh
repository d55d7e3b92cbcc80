#!/usr/bin/env bash
# ======================================================================
# four_state.sh
# Four-state simulation run line for poppy
# ======================================================================

# Usage: four_state.sh FILELIST TOP SEED
# Every register starts unknown. The SRAM cores alone run in two states
# from random contents, as a powered-up macro does.
set -euo pipefail

exec poppy sim -f "$1" --top "$2" --seed "$3" -nospecify \
  --two-state=random:"$3" \
  --two-state-module SRAM_1P_behavioral_bm_bist \
  --two-state-module SRAM_2P_behavioral_bm_bist
