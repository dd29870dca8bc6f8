# Brixham-HPF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include flow/settings.mk
include mk/model.mk

YOSYS ?= yosys
OPENROAD ?= openroad
BUILD := $(BUILD_DIR)
LOGS := $(BUILD)/logs

# Run one stage, keep its log and record its wall time
define stage
	@mkdir -p $(LOGS)
	@echo "== $(1): started $$(date +%T)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(BUILD)/times.txt; \
	echo "== $(1): done in $$seconds s"
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Settings that each stage reads
SYNTH_SETTINGS := DESIGN RTL_FILES SLOW_LIBS CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIEHI TIELO KEEP_REGISTERS
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEF SRAM SRAM_LEF SLOW_LIBS FAST_LIBS UTILIZATION ASPECT CORE_MARGIN \
	SRAM_CHANNEL SRAM_GAP SRAM_HALO PLAIN_FLOP SCAN_FLOP CORE_CHAINS
SCAN_SETTINGS := PLAIN_FLOP SCAN_FLOP
PDN_SETTINGS := SRAM SRAM_HALO STRAP_TOP_WIDTH STRAP_TOP_PITCH STRAP_SRAM_WIDTH STRAP_SRAM_PITCH
PLACE_SETTINGS := SDC_FUNC SRAM_HALO PLACE_DENSITY TIMING_DRIVEN ROUTABILITY_DRIVEN SETUP_MARGIN MAX_UTILIZATION MAX_DISPLACEMENT CORE_CHAINS \
	SCAN_COLUMN_WIDTH SYNC_FIRST_STAGE SCAN_FLOP TIEHI TIELO
GRT_SETTINGS := ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER MOUTH_DEPTH

# Rewrite a stage's settings file only when a value changes, so that the stage reruns only then
define settings
$(BUILD)/$(1).settings: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') | cmp -s - $$@ || \
		printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $$@
endef
$(eval $(call settings,synth,$(SYNTH_SETTINGS)))
$(eval $(call settings,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call settings,scan,$(SCAN_SETTINGS)))
$(eval $(call settings,pdn,$(PDN_SETTINGS)))
$(eval $(call settings,place,$(PLACE_SETTINGS)))
$(eval $(call settings,grt,$(GRT_SETTINGS)))

FORCE:

.PHONY: all synth floorplan scan pdn place grt-trial flow-ci cts route gds clean-flow

all: grt-trial

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
grt-trial: $(BUILD)/grt_trial.odb $(BUILD)/place.png

# The continuous-integration flow ends with the placement checks
flow-ci: place

$(BUILD)/synth.v: $(RTL_FILES) flow/synth.tcl $(BUILD)/synth.settings
	$(call stage,synth,$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/load.tcl $(BUILD)/floorplan.settings
	$(call stage,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/scan_replace.tcl flow/scan.tcl flow/load.tcl $(BUILD)/scan.settings
	$(call stage,scan,$(OPENROAD_RUN) flow/scan_replace.tcl)

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/pdn.tcl flow/load.tcl $(BUILD)/pdn.settings
	$(call stage,pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(SDC_FUNC) flow/place.tcl flow/scan.tcl flow/checks.tcl flow/load.tcl \
		$(BUILD)/place.settings
	$(call stage,place,$(OPENROAD_RUN) flow/place.tcl)

$(BUILD)/grt_trial.odb: $(BUILD)/place.odb $(SDC_FUNC) flow/grt_trial.tcl flow/load.tcl \
		$(BUILD)/grt.settings
	$(call stage,grt-trial,$(OPENROAD_RUN) flow/grt_trial.tcl)

$(BUILD)/place.png: $(BUILD)/place.odb flow/place_image.py
	$(call stage,place-image,$(PYTHON_EXE) flow/place_image.py $(BUILD)/place.def $@)

cts route gds:
	@echo "$@: not written yet; the flow ends at the trial global route" >&2
	@exit 1

clean-flow:
	rm -rf $(BUILD)
