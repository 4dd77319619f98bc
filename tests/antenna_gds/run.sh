#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# GDS antenna check on cases with known outcomes
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
work=build/tests/antenna_gds
tech_lef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
rm -rf "$work"
mkdir -p "$work"
"$python" tests/antenna_gds/make_layouts.py "$work" || exit 1

failed=0

# Case, expected exit code, expected report line
expect() {
    local name=$1 code=$2 line=$3
    "$python" scripts/check_antennas_gds.py --gds "$work/$name.gds" --top case --tech-lef "$tech_lef" \
        --report "$work/$name.rpt" --threads 1 > "$work/$name.log" 2>&1
    local actual=$?
    if [[ $actual -ne $code ]] || ! grep -qE "$line" "$work/$name.rpt"; then
        echo "FAIL  $name: exit $actual, expected $code and a line matching '$line'"
        cat "$work/$name.log"
        failed=$((failed + 1))
    else
        echo "PASS  $name: $(grep -E "$line" "$work/$name.rpt" | head -1)"
    fi
}

expect long_wire       1 '^met4 +21359 +400 '
expect diode_on_met1   0 '^antenna violations 0$'
expect diode_on_met5   1 '^met4 +2159 +400 '
expect short_wire      0 '^antenna violations 0$'
expect diode_long_wire 1 '^met4 +21359 +2774 +0.075 +0.435 '
expect bent_gate_wire  1 '^met4 +21359 +400 +0.075 '
expect bent_diode      0 '^antenna violations 0$'

# A GDS without the named cell cannot be judged
"$python" scripts/check_antennas_gds.py --gds "$work/short_wire.gds" --top missing --tech-lef "$tech_lef" \
    --report "$work/missing.rpt" > "$work/missing.log" 2>&1
if [[ $? -eq 0 ]]; then
    echo "FAIL  missing cell judged"
    failed=$((failed + 1))
else
    echo "PASS  missing cell: $(tail -1 "$work/missing.log")"
fi

exit $((failed > 0))
