#!/usr/bin/env bash
# ==============================================================================
# last_response.sh               Worst last-response time over bench runs
# ==============================================================================

set -euo pipefail

out=${1:-build/signoff_full}
logs=$(find "$out/bench" -maxdepth 1 -name 'run.*.log' 2>/dev/null | sort || true)
if [ -z "$logs" ]; then
    echo "latency: no bench run log in $out/bench"
    exit 1
fi

# The figure counts like the RTL deadline assertion, from the release edge to
# the first cycle the response is on the port. A last response loaded into
# the output register at E13 reads 14, which is the bound.
bound=14

# ==============================================================================
# Runs
# ==============================================================================

worst=0
runs=0
failed=0
printf "%-28s %s\n" run cycles
for log in $logs; do
    run=$(basename "$log" .log)
    run=${run#run.}
    runs=$((runs + 1))
    figure=$(awk '$1 == "FIGURE" && $2 == "last_response_cycles" { value = $3 } END { print value }' "$log")
    if ! [[ "$figure" =~ ^[0-9]+$ ]]; then
        printf "%-28s %s\n" "$run" "no figure, FAILED"
        failed=$((failed + 1))
        continue
    fi
    if [ "$figure" -gt "$bound" ]; then
        printf "%-28s %s\n" "$run" "$figure, over the bound, FAILED"
        failed=$((failed + 1))
    elif [ "$figure" -eq 0 ]; then
        printf "%-28s %s\n" "$run" "0, no last response with hrsp_ready held"
    else
        printf "%-28s %s\n" "$run" "$figure"
    fi
    if [ "$figure" -gt "$worst" ]; then
        worst=$figure
    fi
done

# ==============================================================================
# Verdict
# ==============================================================================

if [ "$worst" -eq 0 ]; then
    echo "latency: no run measured a last response"
    failed=$((failed + 1))
else
    echo "latency: worst $worst over $runs runs, bound $bound (output register at E$((worst - 1)), bound E13)"
fi
if [ "$failed" -ne 0 ]; then
    echo "latency: $failed failed"
    exit 1
fi
echo "latency: within the bound"
