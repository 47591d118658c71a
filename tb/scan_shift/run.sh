#!/usr/bin/env bash
# ==============================================================================
# run.sh                         Scan shift through every chain (Icarus)
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage="usage: tb/scan_shift/run.sh [--bad CASE | --case CASE] [NETLIST]"
label=""
variant=""
case "${1:-}" in
    --bad)  label="bad case" ;;
    --case) label="case" ;;
esac
if [ -n "$label" ]; then
    [ $# -ge 2 ] || { echo "$usage"; exit 1; }
    variant=$2
    shift 2
fi
netlist=${1:-build/toadfish_gemv/6_final.v}
work=${WORK_DIR:-build/scan_shift}
packet=128

stop() {
    echo "scan_shift: $*"
    exit 1
}

# ==============================================================================
# Tools and inputs
# ==============================================================================

for tool in python3 yosys iverilog vvp; do
    command -v "$tool" > /dev/null || stop "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
[ -f "$netlist" ] || stop "no netlist $netlist"

cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
liberty=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_nldm_2*.lib* 2> /dev/null || true)
[ "$(echo "$liberty" | grep -c .)" -eq 5 ] || stop "RVT TT liberty files not found in the kit"

models=$(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
print(" ".join(path for macro in config.get("macro", []) for path in macro.get("model", [])))
' signoff/toadfish_gemv.toml)
[ -n "$models" ] || stop "no macro models in signoff/toadfish_gemv.toml"

mkdir -p "$work"
rm -f "$work"/{patched.v,chains.txt,trace.log,yosys.log,cells.v,netlist.v,iverilog.log,scan_shift.vvp,vvp.log}

# Case, a sed script applied to a copy of the netlist
if [ -n "$variant" ]; then
    patch=tests/cases/scan_shift/$variant.sed
    [ -f "$patch" ] || stop "no $label $patch"
    sed -E -f "$patch" "$netlist" > "$work/patched.v"
    cmp -s "$netlist" "$work/patched.v" && stop "$label $variant leaves the netlist unchanged"
    echo "scan_shift: $label $variant applied to $netlist"
    netlist=$work/patched.v
fi

# ==============================================================================
# Trace, in the background while the simulation is built
# ==============================================================================

python3 tb/scan_shift/scan_trace.py "$netlist" "$work/chains.txt" \
    --cells "$cells" --macros $models > "$work/trace.log" 2>&1 &
trace=$!
trap 'kill $trace 2> /dev/null || true' EXIT

# ==============================================================================
# Simulation build
# ==============================================================================

# Cell models from the kit's liberty. Every threshold voltage flavour maps to
# the RVT cell of the same function, so only one set is read.
TMPDIR=/tmp yosys -q -l "$work/yosys.log" \
    -p "read_liberty -ignore_miss_func $(echo $liberty); opt_clean; write_verilog -noattr $work/cells.v" \
    > /dev/null || stop "yosys could not read the liberty files, see $work/yosys.log"

# Physical-only cells are dropped and scan flops get the delayed wrapper
sed -E \
    -e '/^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' \
    -e 's/^ (SDFHx[0-9])_ASAP7_75t_(L|SL|R) / \1_delayed /' \
    -e 's/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' \
    "$netlist" > "$work/netlist.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    tb/scan_shift/scan_shift_tb.sv tb/scan_shift/scan_cells.v \
    "$work/netlist.v" "$work/cells.v" $models > "$work/iverilog.log" 2>&1 \
    || { cat "$work/iverilog.log"; stop "the netlist does not compile"; }

status=0
wait $trace || status=$?
trap - EXIT
cat "$work/trace.log"
[ -s "$work/chains.txt" ] || stop "the trace gave no chain table"
[ "$(wc -l < "$work/chains.txt")" -eq 10 ] || stop "the trace gave no row for every chain"
awk '$3 > 0 { found = 1 } END { exit !found }' "$work/chains.txt" || stop "no chain found"

# ==============================================================================
# Run
# ==============================================================================

read -r lengths inverted cycles < <(python3 -c '
import sys
rows = [line.split() for line in open(sys.argv[1])]
lengths = [int(row[2]) for row in rows]
print("".join("%08x" % length for length in reversed(lengths)),
      "".join("1" if row[4] == "odd" else "0" for row in reversed(rows)),
      max(lengths) + int(sys.argv[2]))
' "$work/chains.txt" "$packet") || stop "the chain table cannot be read"

vvp -n "$work/scan_shift.vvp" +lengths=$lengths +inverted=$inverted +packet=$packet +cycles=$cycles \
    > "$work/vvp.log" 2>&1 || true
grep -q "^result end" "$work/vvp.log" || { cat "$work/vvp.log"; stop "the simulation did not finish"; }

# ==============================================================================
# Report
# ==============================================================================

failed=0
while read -r chain clock length inverters parity; do
    result=$(grep "^result $chain " "$work/vvp.log" || true)
    read -r _ _ checked wrong first expected seen <<< "$result"
    if [ "$length" -eq 0 ]; then
        verdict="no complete chain  FAILED"
    elif [ "${checked:-0}" -eq 0 ]; then
        verdict="no bits checked  FAILED"
    elif [ "$wrong" -ne 0 ]; then
        verdict="$checked bits, $wrong wrong from bit $first ($expected expected, $seen seen)  FAILED"
    else
        verdict="$checked bits  passed"
    fi
    case "$verdict" in
        *FAILED) failed=$((failed + 1)) ;;
    esac
    printf "chain %d  %-9s %5d flops  %d inverters  parity %-4s  %s\n" \
        "$chain" "$clock" "$length" "$inverters" "$parity" "$verdict"
done < "$work/chains.txt"

if [ "$failed" -ne 0 ]; then
    stop "$failed chains failed"
fi
if [ "$status" -ne 0 ]; then
    stop "chains passed but the trace failed"
fi
echo "scan_shift: 10 chains passed"
