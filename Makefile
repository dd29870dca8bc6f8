# Brixham-HPF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include flow/settings.mk
include mk/model.mk
include mk/checks.mk

.DEFAULT_GOAL := all

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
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
CLOCK_SETTINGS := CLOCK_LAYERS CLOCK_RC_LAYERS
SYNTH_SETTINGS := DESIGN RTL_FILES SLOW_LIBS CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIEHI TIELO KEEP_REGISTERS
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEF SRAM SRAM_LEF SLOW_LIBS FAST_LIBS UTILIZATION ASPECT CORE_SIZE CORE_MARGIN \
	SRAM_CHANNEL SRAM_GAP SRAM_HALO PLAIN_FLOP SCAN_FLOP CORE_CHAINS
SCAN_SETTINGS := PLAIN_FLOP SCAN_FLOP
PDN_SETTINGS := SRAM SRAM_HALO STRAP_TOP_WIDTH STRAP_TOP_PITCH STRAP_SRAM_WIDTH STRAP_SRAM_PITCH
PLACE_SETTINGS := SDC_FUNC SRAM_HALO $(CLOCK_SETTINGS) REPAIR_DONT_USE SLEW_MARGIN CAP_MARGIN PLACE_DENSITY TIMING_DRIVEN ROUTABILITY_DRIVEN SETUP_MARGIN MAX_UTILIZATION MAX_DISPLACEMENT CORE_CHAINS \
	BROADCAST_PORTS BROADCAST_SLEW_MARGIN REPEATER_SLACK MAX_TRANSITION SCAN_COLUMN_WIDTH SYNC_FIRST_STAGE SCAN_FLOP TIEHI TIELO TIE_RADIUS
GRT_SETTINGS := $(CLOCK_SETTINGS) ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER MOUTH_DEPTH
CTS_SETTINGS := SDC_FUNC SRAM SRAM_HALO $(CLOCK_SETTINGS) REPAIR_DONT_USE SLEW_MARGIN CAP_MARGIN CLOCK_FANOUT_LEAF CLOCK_FANOUT_TRUNK CLOCK_LEAF_BUFFER \
	CLOCK_TRUNK_BUFFER CLOCK_ROOT_BUFFER CLOCK_LEAF_SPAN CLOCK_REPEATER_DISTANCE CLOCK_SPREAD_REPEATER_DISTANCE CLOCK_NDR_LENGTH CLOCK_NDR_WIDTH CLOCK_NDR_SPACING CLOCK_WIRE_RC CLOCK_WIDE_WIRE_RC CLOCK_SIZES CLOCK_LEAF_SLEW CLOCK_TRUNK_SLEW CLOCK_SPLIT_SLEW \
	BROADCAST_PORTS BROADCAST_SLEW_MARGIN MAX_TRANSITION CLOCK_DELAY_BUFFER CLOCK_DELAY_FIRST CLOCK_DELAY_UNIT \
	CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_TRIM SCAN_COLUMN_WIDTH CORE_CHAINS SYNC_FIRST_STAGE SCAN_FLOP \
	SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION MAX_DISPLACEMENT
ROUTE_GRT_SETTINGS := SDC_FUNC $(CLOCK_SETTINGS) CLOCK_WIRE_RC REPAIR_DONT_USE SLEW_MARGIN CAP_MARGIN ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER GRT_HOLD_MARGIN \
	BROADCAST_PORTS BROADCAST_SLEW_MARGIN MAX_TRANSITION MAX_UTILIZATION MAX_DISPLACEMENT ANTENNA_ITERATIONS ANTENNA_MARGIN GRT_SETUP_FLOOR GRT_SETUP_MARGIN
ROUTE_SETTINGS := $(CLOCK_SETTINGS) FILL_CELLS DRT_END_ITERATION
GDS_SETTINGS := TECH_LEF CELL_LEF SRAM_LEF KIT_KLAYOUT CELL_GDS SRAM_GDS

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
$(eval $(call settings,cts,$(CTS_SETTINGS)))
$(eval $(call settings,route_grt,$(ROUTE_GRT_SETTINGS)))
$(eval $(call settings,route,$(ROUTE_SETTINGS)))
$(eval $(call settings,gds,$(GDS_SETTINGS)))

FORCE:

.PHONY: all synth floorplan scan pdn place grt-trial flow-ci cts grt route final gds images signoff signoff-base clean-flow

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

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(SDC_FUNC) flow/place.tcl flow/repair.tcl flow/capture.tcl flow/scan.tcl flow/ties.tcl flow/checks.tcl flow/load.tcl \
		$(BUILD)/place.settings
	$(call stage,place,$(OPENROAD_RUN) flow/place.tcl)

$(BUILD)/grt_trial.odb: $(BUILD)/place.odb $(SDC_FUNC) flow/grt_trial.tcl flow/load.tcl \
		$(BUILD)/grt.settings
	$(call stage,grt-trial,$(OPENROAD_RUN) flow/grt_trial.tcl)

$(BUILD)/place.png: $(BUILD)/place.odb flow/place_image.py
	$(call stage,place-image,$(PYTHON_EXE) flow/place_image.py $(BUILD)/place.def $@)

cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/place.odb $(SDC_FUNC) flow/cts.tcl flow/repair.tcl flow/clock_tree.tcl flow/scan.tcl flow/load.tcl $(BUILD)/cts.settings
	$(call stage,cts,$(OPENROAD_RUN) flow/cts.tcl)

grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(SDC_FUNC) flow/grt.tcl flow/repair.tcl flow/load.tcl $(BUILD)/route_grt.settings
	$(call stage,grt,$(OPENROAD_RUN) flow/grt.tcl)

# The DEF is written with the database
$(BUILD)/route.odb: $(BUILD)/grt.odb $(SDC_FUNC) flow/route.tcl flow/load.tcl $(BUILD)/route.settings
	$(call stage,route,$(OPENROAD_RUN) flow/route.tcl)

# The closure ECO's database is the final one
$(BUILD)/final.odb: $(BUILD)/eco.odb
	cp $(BUILD)/eco.def $(BUILD)/final.def
	cp $< $@

# Stream from the DEF's own folder, since the technology's LEF paths count from there
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py $(BUILD)/gds.settings
	$(call stage,gds,(cd $(BUILD) && $(KLAYOUT) -b -r $(CURDIR)/flow/stream.py \
		-rd def_file=final.def -rd gds_file=final.gds -rd top_name=$(DESIGN)))

# Pictures of the routed layout and of the global route's congestion
images: runs/hpf_routed.png runs/hpf_congestion.png

runs/hpf_routed.png runs/hpf_congestion.png &: $(BUILD)/final.gds $(BUILD)/grt.odb flow/images.py
	$(call stage,images,$(PYTHON_EXE) flow/images.py $(BUILD)/final.gds $(KIT_KLAYOUT)/sg13g2.lyp \
		$(BUILD)/grt_usage.txt runs/hpf_routed.png runs/hpf_congestion.png)

# Sign-off of release 1.2 and of the saturation count ECO on it, each followed by the project's own checks.
# Every part runs even after a failed one, so that one run shows every miss. Give SIGNOFF_FLAGS=--record
# to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Parts of a sign-off call make by this name. Make runs a line that names $(MAKE) itself even under -n, and
# such a line would start the sign-off runs beside it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# The two sign-off runs take turns, since each renews its own rows of runs/signoff.csv under --record
SIGNOFF_RUN = mkdir -p build && flock build/signoff.lock signoff run

# Run one part of a sign-off and add its name to failed if it fails
define signoff_part
echo "== $(1): started $$(date +%T)"; \
start=$$(date +%s); \
if $(2); then \
	echo "== $(1): passed in $$(( $$(date +%s) - start )) s"; \
else \
	echo "== $(1): FAILED in $$(( $$(date +%s) - start )) s"; \
	failed="$$failed $(1)"; \
fi;
endef

# Once release 1.2 and its views are built, its sign-off and the ECO's chain need nothing of each other,
# so they run side by side, each line marked with its configuration. Sign-off compares the committed
# hand-off views with the ones built here.
signoff: $(BUILD)/final.odb $(BUILD)/final.gds handoff
	$(MAKE) --no-print-directory -k -j2 signoff-base signoff-sat-count

signoff-base: $(BUILD)/final.odb $(BUILD)/final.gds handoff
	@( failed=""; \
	$(call signoff_part,signoff-$(DESIGN),$(SIGNOFF_RUN) signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)) \
	if ! $(SIGNOFF_MAKE) -n own-checks > /dev/null 2>&1; then \
		echo "signoff-base: FAIL, the target own-checks does not exist, so the project's own checks did not run"; \
		exit 1; \
	fi; \
	$(call signoff_part,own-checks,$(SIGNOFF_MAKE) -k own-checks) \
	if [ -n "$$failed" ]; then echo "signoff-base: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-base: every part passed" ) 2>&1 | sed -u 's/^/$(DESIGN) | /'

clean-flow:
	rm -rf $(BUILD)

# Antenna repair and closure ECO on the routed database
include mk/eco.mk

# Functional ECOs on the released layout
include mk/sat_count.mk
include mk/sat_count_signoff.mk

# Hand-off views of the routed block
include mk/handoff.mk
include mk/chip_trial.mk
include mk/power.mk
