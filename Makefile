# ------------------------------------------------------------------------------
# Makefile
# RTL-to-layout flow of tcspc_backend, one stage per database
# ------------------------------------------------------------------------------

THREADS            ?= 8
RATE_COUNTER_WIDTH ?=

DESIGN  := tcspc_backend
BUILD   := build/$(DESIGN)
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs

YOSYS      ?= yosys
OPENROAD   ?= openroad -no_splash -threads $(THREADS) -exit
PYTHON_EXE ?= python3

export THREADS
export RATE_COUNTER_WIDTH

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place spares cts route finish gds eco repair views check_floorplan clean FORCE

all: place

synth:           $(BUILD)/1_synth.v
floorplan:       $(BUILD)/2_floorplan.odb
pdn:             $(BUILD)/3_pdn.odb
place:           $(BUILD)/4_place.odb
spares:          $(BUILD)/4_spares.odb
cts:             $(BUILD)/5_cts.odb
route:           $(BUILD)/6_route.odb
finish:          $(BUILD)/final.gds
gds:             finish
eco:             $(BUILD)/7_eco.odb
repair:          $(BUILD)/8_repair.odb
views:           $(STAMPS)/views.done
check_floorplan: $(STAMPS)/check_floorplan.pass

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of every input and setting, and is rewritten only when
# that hash differs, so only then is the stamp newer than the stage's output.
# The stamp runs under make -n too, so that a dry run lists only the stages
# that a real one would rerun.
define content_stamp
	+@mkdir -p $(STAMPS) $(LOGS)
	+@{ echo "$(1)"; cat $(2); } | sha256sum > $@.next
	+@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

SETTINGS := flow/settings.tcl

# Detailed routing of an ECO's placed database, from $(1) to $(2) with logs
# named after $(3). A stop on a pin without access (DRT-1231) makes
# eco_route.tcl save the database with that cell's nets unrouted and ask for
# another session.
define route_eco
	route_input=$(1); for attempt in 1 2 3 4 5 6; do \
	    route_log=$(LOGS)/$(3)_attempt_$$attempt.log; \
	    ECO_ROUTE_INPUT=$$route_input ECO_ROUTE_OUTPUT=$(2) $(OPENROAD) flow/eco_route.tcl > $$route_log 2>&1 && break; \
	    grep -q '^eco_route: retry' $$route_log && [ $$attempt -lt 6 ] || { tail -20 $$route_log; exit 1; }; \
	    grep '^eco_route:' $$route_log; route_input=$(2)_retry; \
	done
endef

# ==============================================================================
# Stages
# ==============================================================================
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(SETTINGS)

$(STAMPS)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,width=$(RATE_COUNTER_WIDTH) kit=$(PDK_ROOT),$(SYNTH_INPUTS))

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_cells.txt

FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl $(SETTINGS)

$(STAMPS)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,kit=$(PDK_ROOT),$(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@cat $(BUILD)/reports/2_floorplan.txt

PDN_INPUTS := $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS)

$(STAMPS)/pdn.hash: $(PDN_INPUTS) FORCE
	$(call content_stamp,,$(PDN_INPUTS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }
	@cat $(BUILD)/reports/3_pdn.txt

PLACE_INPUTS := $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/parasitics.tcl flow/report_timing.tcl \
                constraints/func.sdc $(SETTINGS)

$(STAMPS)/place.hash: $(PLACE_INPUTS) FORCE
	$(call content_stamp,,$(PLACE_INPUTS))

# A constraint whose object is not found fails the stage
$(BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/4_place.log
	@sed -n '1,/^$$/p' $(BUILD)/reports/4_place_timing.txt

# Spare clusters beside every register, placed before the trees so that
# trees, routing and fill are built round them
SPARES_INPUTS := $(BUILD)/4_place.odb flow/spares.tcl $(SETTINGS)

$(STAMPS)/spares.hash: $(SPARES_INPUTS) FORCE
	$(call content_stamp,,$(SPARES_INPUTS))

$(BUILD)/4_spares.odb: $(STAMPS)/spares.hash
	$(OPENROAD) flow/spares.tcl > $(LOGS)/4_spares.log 2>&1 || { tail -20 $(LOGS)/4_spares.log; exit 1; }
	@cat $(BUILD)/reports/4_spares.txt

CTS_INPUTS := $(BUILD)/4_spares.odb flow/cts.tcl flow/hold.tcl flow/parasitics.tcl flow/report_timing.tcl \
              constraints/func.sdc $(SETTINGS)

$(STAMPS)/cts.hash: $(CTS_INPUTS) FORCE
	$(call content_stamp,,$(CTS_INPUTS))

# The tree and the slow corner's repair, then hold repair in a session for
# each mode and corner that sign-off finds tightest
HOLD_ROUNDS := func:fast func:typical shift:slow shift:fast

$(BUILD)/5_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/5_cts.log
	for round in $(HOLD_ROUNDS); do \
	    mode=$${round%%:*}; corner=$${round#*:}; \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner $(OPENROAD) flow/hold.tcl > $(LOGS)/5_cts_hold_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/5_cts_hold_$${mode}_$$corner.log; exit 1; }; \
	    ! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/5_cts_hold_$${mode}_$$corner.log || exit 1; \
	done
	@for file in 5_cts_slow $(subst :,_,$(addprefix 5_cts_,$(HOLD_ROUNDS))); do sed -n '1,/^$$/p' $(BUILD)/reports/$${file}_timing.txt; done

ROUTE_INPUTS := $(BUILD)/5_cts.odb flow/route.tcl flow/route_antennas.tcl flow/extract.tcl flow/corner_timing.tcl flow/net_names.tcl \
                flow/parasitics.tcl flow/report_timing.tcl constraints/func.sdc $(SETTINGS)

$(STAMPS)/route.hash: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,,$(ROUTE_INPUTS))

$(BUILD)/6_route.odb: $(STAMPS)/route.hash
	$(OPENROAD) flow/route.tcl > $(LOGS)/6_route.log 2>&1 || { tail -20 $(LOGS)/6_route.log; exit 1; }
	for corner in slow fast; do \
	    EXTRACT_STAGE=6_route EXTRACT_CORNER=$$corner $(OPENROAD) flow/extract.tcl > $(LOGS)/6_route_extract_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/6_route_extract_$$corner.log; exit 1; }; \
	    TIMING_STAGE=6_route TIMING_CORNER=$$corner $(OPENROAD) flow/corner_timing.tcl > $(LOGS)/6_route_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/6_route_$$corner.log; exit 1; }; \
	done
	@for corner in slow fast; do sed -n '1,/^$$/p' $(BUILD)/reports/6_route_func_$${corner}_timing.txt; done

# The ECO stage repairs slew, load and hold on the routed database with
# parasitics extracted at the slow corner, and routes the changed nets again.
# Each later round extracts that routed result, repairs the nets still over
# the slew target and routes them again. The round after the last only
# checks, and names every net left over the target.
ECO_INPUTS := $(BUILD)/6_route.odb flow/eco.tcl flow/clock_trim.tcl flow/eco_route.tcl flow/route_antennas.tcl \
              flow/extract.tcl flow/net_names.tcl flow/parasitics.tcl \
              flow/corner_timing.tcl flow/report_timing.tcl \
              constraints/func.sdc constraints/shift.sdc $(SETTINGS)
ECO_ROUNDS := 3

$(STAMPS)/eco.hash: $(ECO_INPUTS) FORCE
	$(call content_stamp,kit=$(PDK_ROOT) rounds=$(ECO_ROUNDS),$(ECO_INPUTS))

$(BUILD)/7_eco.odb: $(STAMPS)/eco.hash
	rm -f $(LOGS)/7_eco_*.log $(BUILD)/7_eco_slow.spef
	input=6_route; for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	    EXTRACT_STAGE=$$input EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl > $(LOGS)/7_eco_extract_$$round.log 2>&1 \
	        || { tail -20 $(LOGS)/7_eco_extract_$$round.log; exit 1; }; \
	    log=$(LOGS)/7_eco_round_$$round.log; \
	    ECO_INPUT=$$input ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) flow/eco.tcl > $$log 2>&1 \
	        || { grep '^eco:' $$log; tail -20 $$log; exit 1; }; \
	    grep '^eco:' $$log; \
	    grep -qE '^eco: round [0-9]+, (no net|[0-9]+ nets left) over the slew target' $$log && break; \
	    $(call route_eco,7_eco_placed,7_eco,7_eco_route_$${round}); \
	    input=7_eco; \
	done
	EXTRACT_STAGE=7_eco EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl > $(LOGS)/7_eco_extract_fast.log 2>&1 \
	    || { tail -20 $(LOGS)/7_eco_extract_fast.log; exit 1; }
	for round in func:slow func:fast shift:slow shift:fast; do \
	    mode=$${round%%:*}; corner=$${round#*:}; \
	    TIMING_STAGE=7_eco TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPENROAD) flow/corner_timing.tcl \
	        > $(LOGS)/7_eco_$${mode}_$${corner}_timing.log 2>&1 || { tail -20 $(LOGS)/7_eco_$${mode}_$${corner}_timing.log; exit 1; }; \
	done
	@for round in func_slow func_fast shift_slow shift_fast; do sed -n '1,/^$$/p' $(BUILD)/reports/7_eco_$${round}_timing.txt; done

# ==============================================================================
# Repair
# ==============================================================================

# Repair on the ECO's extracted parasitics (7_eco_slow.spef and
# 7_eco_fast.spef, which the ECO stage leaves) in a session for each mode and
# corner, the first of which balances the ring's clock tree. New cells go
# into the fill, routed cells keep their places, and only nets whose pins
# changed are routed again. The repaired layout is then extracted and timed.
REPAIR_INPUTS := $(BUILD)/7_eco.odb flow/repair.tcl flow/ring_balance.tcl flow/fill_place.tcl \
                 flow/eco_route.tcl flow/route_antennas.tcl flow/extract.tcl flow/corner_timing.tcl \
                 flow/parasitics.tcl flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc $(SETTINGS)
REPAIR_ROUNDS := func:slow func:fast shift:slow shift:fast

$(STAMPS)/repair.hash: $(REPAIR_INPUTS) FORCE
	$(call content_stamp,kit=$(PDK_ROOT) rounds=$(REPAIR_ROUNDS),$(REPAIR_INPUTS))

$(BUILD)/8_repair.odb: $(STAMPS)/repair.hash
	rm -f $(BUILD)/8_repair_placed_cells.txt
	input=7_eco; for round in $(REPAIR_ROUNDS); do \
	    mode=$${round%%:*}; corner=$${round#*:}; log=$(LOGS)/8_repair_$${mode}_$$corner.log; \
	    REPAIR_MODE=$$mode REPAIR_CORNER=$$corner REPAIR_INPUT=$$input REPAIR_OUTPUT=8_repair_placed \
	        REPAIR_SPEF=7_eco_$$corner.spef $(OPENROAD) flow/repair.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    ! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $$log || exit 1; \
	    grep -E '^(repair|ring_balance):' $$log; \
	    input=8_repair_placed; \
	done
	$(call route_eco,8_repair_placed,8_repair,8_repair_route)
	for corner in slow fast; do \
	    EXTRACT_STAGE=8_repair EXTRACT_CORNER=$$corner $(OPENROAD) flow/extract.tcl > $(LOGS)/8_repair_extract_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/8_repair_extract_$$corner.log; exit 1; }; \
	done
	for round in func:slow func:fast shift:slow shift:fast; do \
	    mode=$${round%%:*}; corner=$${round#*:}; \
	    TIMING_STAGE=8_repair TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPENROAD) flow/corner_timing.tcl \
	        > $(LOGS)/8_repair_$${mode}_$${corner}_timing.log 2>&1 || { tail -20 $(LOGS)/8_repair_$${mode}_$${corner}_timing.log; exit 1; }; \
	done
	@for round in func_slow func_fast shift_slow shift_fast; do sed -n '1,/^$$/p' $(BUILD)/reports/8_repair_$${round}_timing.txt; done

FINISH_INPUTS := $(BUILD)/8_repair.odb flow/finish.tcl flow/net_names.tcl flow/stream_gds.py $(SETTINGS)

$(STAMPS)/finish.hash: $(FINISH_INPUTS) FORCE
	$(call content_stamp,kit=$(PDK_ROOT),$(FINISH_INPUTS))

$(BUILD)/final.gds: $(STAMPS)/finish.hash
	$(OPENROAD) flow/finish.tcl > $(LOGS)/9_finish.log 2>&1 || { tail -20 $(LOGS)/9_finish.log; exit 1; }
	$(PYTHON_EXE) flow/stream_gds.py > $(LOGS)/9_stream.log 2>&1 || { tail -20 $(LOGS)/9_stream.log; exit 1; }
	@cat $(BUILD)/reports/final_summary.txt

# Hand-off views: one session per corner for the Liberty view and SPEF, so
# that no view mixes two corners, then the abstract, netlists and one SDC per
# mode, which take their reference registers from the slow SPEF. Each timing
# view is then compared with the netlist and SPEF of its corner.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_INPUTS  := $(BUILD)/final.gds flow/views.tcl scripts/check_timing_views.tcl scripts/check_views.sh \
                constraints/func.sdc constraints/shift.sdc $(SETTINGS)

$(STAMPS)/views.done: $(VIEW_INPUTS)
	rm -rf $(BUILD)/views $(BUILD)/views_check
	@mkdir -p $(BUILD)/views
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/9_views_$$corner.log 2>&1 || { tail -20 $(LOGS)/9_views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=none VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/9_views_$$mode.log 2>&1 || { tail -20 $(LOGS)/9_views_$$mode.log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(BUILD)/views/$(DESIGN).gds
	scripts/check_views.sh
	@ls -l $(BUILD)/views
	@touch $@

# Sign-off, then the hand-off views of the same layout. The views are built
# whatever sign-off finds, since hand-off goes on from the best routed
# database while misses stand in signoff/pending; the target still fails
# when sign-off did.
.PHONY: release
release:
	@status=0; $(MAKE) signoff || status=1; \
	$(MAKE) views || exit 1; \
	if [ $$status -ne 0 ]; then echo "release: views built, sign-off failed"; exit 1; fi

# ==============================================================================
# Checks
# ==============================================================================
$(STAMPS)/check_floorplan.pass: $(BUILD)/4_place.odb scripts/check_floorplan.tcl $(SETTINGS)
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { cat $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log
	@touch $@

clean:
	rm -rf $(BUILD)

# ==============================================================================
# Integration and sign-off
# ==============================================================================
include flow/checks.mk
