#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_sim_checks.sh
# Divider phase, four-state, reset crossing and scan flush simulations
# ------------------------------------------------------------------------------
# Usage: scripts/run_sim_checks.sh [divider_phase|four_state|reset_crossings|scan_flush|all]
# from the project root. DIVIDER_NETLIST and FOUR_STATE_NETLIST add a run on
# that netlist; SCAN_NETLIST overrides the stitched netlist of the scan flush.
set -uo pipefail

checks=("$@")
[[ ${#checks[@]} -gt 0 && ${checks[0]} != all ]] || checks=(divider_phase four_state reset_crossings scan_flush)

failed=()
for check in "${checks[@]}"; do
    echo "== $check"
    case $check in
        divider_phase)
            tests/divider_phase/run.sh || failed+=("$check")
            if [[ -n ${DIVIDER_NETLIST:-} ]]; then
                NETLIST=$DIVIDER_NETLIST WORK_DIR=build/sims/divider_phase_netlist \
                    tests/divider_phase/run.sh || failed+=("$check netlist")
            fi
            ;;
        four_state)
            tests/four_state/run.sh || failed+=("$check")
            if [[ -n ${FOUR_STATE_NETLIST:-} ]]; then
                NETLIST=$FOUR_STATE_NETLIST tests/four_state/run.sh || failed+=("$check netlist")
            fi
            ;;
        reset_crossings)
            tests/reset_crossings/run.sh || failed+=("$check")
            ;;
        scan_flush)
            NETLIST=${SCAN_NETLIST:-build/tcspc_backend/4_place.v} tests/scan_flush/run.sh || failed+=("$check")
            ;;
        *)
            echo "unknown check $check"
            failed+=("$check")
            ;;
    esac
done

if [[ ${#failed[@]} -gt 0 ]]; then
    echo "SIM CHECKS FAIL: ${failed[*]}"
    exit 1
fi
echo "SIM CHECKS PASS: ${checks[*]}"
