#!/usr/bin/env bash
# ==============================================================================
# run.sh                         Four-state check of control outputs (Icarus)
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${1:-design.json}
config=signoff/toadfish_gemv.toml
work=${WORK_DIR:-build/four_state}
mkdir -p "$work"

# ==============================================================================
# Sources
# ==============================================================================

# RTL from the design description, macro models from the sign-off configuration
rtl=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
' "$design")

models=$(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
print(" ".join(path for macro in config.get("macro", []) for path in macro.get("model", [])))
' "$config")

# The clock gate cell comes from the kit, and its latch primitive from a second kit file
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# ==============================================================================
# Build and run
# ==============================================================================

rm -f "$work/four_state.vvp" "$work/four_state.log"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    tb/four_state/four_state_tb.sv $rtl $models $kit
vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || true
cat "$work/four_state.log"

last=$(grep -v '^$' "$work/four_state.log" | grep -v 'finish called' | grep -v '^FIGURE ' | tail -n 1)
if [ "$last" != "FOUR STATE PASS" ] || grep -q "FOUR STATE FAIL" "$work/four_state.log"; then
    echo "four_state: FAIL"
    exit 1
fi
echo "four_state: PASS"
