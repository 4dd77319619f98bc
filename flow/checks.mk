# ------------------------------------------------------------------------------
# checks.mk
# Integration, simulation and sign-off targets
# ------------------------------------------------------------------------------

.PHONY: ci sim_checks signoff

# Bench, mutants, coverage, the flow through placement and the early sign-off
ci:
	scripts/ci.sh

sim_checks:
	DIVIDER_NETLIST=$(BUILD)/4_place.v FOUR_STATE_NETLIST=$(BUILD)/1_synth.v scripts/run_sim_checks.sh

# Every sign-off check on the final layout, then the project's own targets
signoff: finish
	scripts/signoff.sh
