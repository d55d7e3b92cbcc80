#!/usr/bin/env bash
# ======================================================================
# run.sh
# Measures the decision-loop length of the lane
# ======================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
exec "$here/../run.sh" "$here/loop_length_tb.sv"
