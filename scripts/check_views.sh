#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_views.sh
# Hand-off views against the layout, netlist and SPEF
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

design=tcspc_backend
view_dir=build/$design/views
check_dir=build/$design/views_check
python=${PYTHON_EXE:-python3}
mkdir -p "$check_dir"
failed=0

# Layout, abstract, netlists and constraints
$python scripts/check_views.py || failed=1

# Timing views, one corner a session
pids=()
for corner in slow typical fast; do
    VIEW_CORNER=$corner sta -no_splash -exit scripts/check_timing_views.tcl > "$check_dir/$corner.log" 2>&1 &
    pids+=($!)
done
for index in 0 1 2; do
    corner=$(echo slow typical fast | cut -d' ' -f$((index + 1)))
    wait "${pids[$index]}" || failed=1
    grep -E '^(PASS|FAIL|views)' "$check_dir/$corner.log" | head -12
    grep -qE '^PASS views' "$check_dir/$corner.log" || failed=1
done

# A model with one setup value 0.3 ns off must fail the comparison
bad_model=$check_dir/${design}_slow_bad.lib
awk 'found == 0 && /pin\("lane_valid\[0\]"\)/ { inside = 1 }
     inside && /timing_type : setup_rising/ { setup = 1 }
     setup && /values\(/ { match($0, /"[^"]+"/); value = substr($0, RSTART + 1, RLENGTH - 2);
                           sub(/"[^"]+"/, "\"" sprintf("%.5f", value + 0.3) "\""); setup = 0; inside = 0; found = 1 }
     { print }' "$view_dir/${design}_slow.lib" > "$bad_model"
if cmp -s "$bad_model" "$view_dir/${design}_slow.lib"; then
    echo "FAIL views bad_model: no setup value of lane_valid[0] to change"
    failed=1
elif VIEW_CORNER=slow VIEW_LIB=$bad_model sta -no_splash -exit scripts/check_timing_views.tcl > "$check_dir/bad_model.log" 2>&1; then
    echo "FAIL views bad_model: the comparison passed a model with lane_valid[0] setup 0.3 ns off"
    failed=1
else
    grep -E '^FAIL views' "$check_dir/bad_model.log" | head -3
    echo "PASS views bad_model: the comparison fails the altered model"
fi

echo "views check: $([[ $failed -eq 0 ]] && echo PASS || echo FAIL)"
exit $failed
