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

YOSYS    ?= yosys
OPENROAD ?= openroad -no_splash -threads $(THREADS) -exit

export THREADS
export RATE_COUNTER_WIDTH

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place check_floorplan clean FORCE

all: place

synth:           $(BUILD)/1_synth.v
floorplan:       $(BUILD)/2_floorplan.odb
pdn:             $(BUILD)/3_pdn.odb
place:           $(BUILD)/4_place.odb
check_floorplan: $(STAMPS)/check_floorplan.pass

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of every input and setting, and is rewritten only when
# that hash differs, so only then is the stamp newer than the stage's output.
define content_stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo "$(1)"; cat $(2); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

SETTINGS := flow/settings.tcl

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

PLACE_INPUTS := $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
                constraints/func.sdc $(SETTINGS)

$(STAMPS)/place.hash: $(PLACE_INPUTS) FORCE
	$(call content_stamp,,$(PLACE_INPUTS))

# A constraint whose object is not found fails the stage
$(BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/4_place.log
	@sed -n '1,/^$$/p' $(BUILD)/reports/4_place_timing.txt

# ==============================================================================
# Checks
# ==============================================================================
$(STAMPS)/check_floorplan.pass: $(BUILD)/4_place.odb scripts/check_floorplan.tcl $(SETTINGS)
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { cat $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log
	@touch $@

clean:
	rm -rf $(BUILD)
