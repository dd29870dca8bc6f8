# Power estimate on the workload's activity

POWER_DIR := build/power
POWER_SIM := $(POWER_DIR)/obj/Vhpf_power_top
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib

# Database and parasitics: the stage's own database, wires from a new global route of it after global routing and
# from placement before it, or a SPEF when POWER_SPEF names one
STAGE ?= cts
POWER_DB ?= $(BUILD_DIR)/$(STAGE).odb
POWER_NAME ?= $(STAGE)
POWER_SPEF ?=
POWER_PARASITICS ?= $(if $(POWER_SPEF),spef,$(if $(filter grt,$(STAGE)),global_routing,placement))
POWER_REFERENCE ?=

.PHONY: power-activity power-estimate

power-activity: $(POWER_DIR)/workload.activity

# Build the testbench under a top of its own that dumps the block's switching
$(POWER_SIM): $(RTL_FILES) tb/hpf_tb.sv tb/hpf_ahb_checker.sv tb/hpf_image_checker.sv scripts/power/power_top.sv
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing --trace-saif -j $(THREADS) -Wno-fatal -DFUNCTIONAL --top-module hpf_power_top \
		-Mdir $(POWER_DIR)/obj $(RTL_FILES) $(SIM_SRAM)/$(SRAM).v $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v \
		tb/hpf_ahb_checker.sv tb/hpf_image_checker.sv tb/hpf_tb.sv scripts/power/power_top.sv \
		> $(POWER_DIR)/verilate.log 2>&1

# Run the workload, which must pass, and turn its dump into rates by net name
$(POWER_DIR)/workload.saif: $(POWER_SIM)
	$(POWER_SIM) +test=workload +seed=1 +period_ns=$(shell echo "scale=3; $(CLOCK_PERIOD_PS) / 1000" | bc) \
		+saif=$@.part | tee $(POWER_DIR)/workload.log
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log
	mv $@.part $@

$(POWER_DIR)/workload.activity: $(POWER_DIR)/workload.saif scripts/power/saif_activity.py
	$(PYTHON_EXE) scripts/power/saif_activity.py $< $@ \
		--clock clk=$(shell echo "scale=3; $(CLOCK_PERIOD_PS) / 1000" | bc)

# Power by instance at typical, then by group and unit
power-estimate: $(POWER_DIR)/workload.activity
	@test -f $(POWER_DB) || { echo "power-estimate: no database $(POWER_DB)" >&2; exit 1; }
	POWER_DB=$(POWER_DB) POWER_STAGE=$(STAGE) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(POWER_SPEF) \
		POWER_ACTIVITY=$< POWER_TABLE=$(POWER_DIR)/$(POWER_NAME).tsv \
		POWER_LIBS="$(POWER_LIBS)" $(OPENROAD_RUN) scripts/power/estimate.tcl 2>&1 | tee $(POWER_DIR)/$(POWER_NAME).log
	$(PYTHON_EXE) scripts/power/groups.py $(POWER_DIR)/$(POWER_NAME).tsv \
		$(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --output $(POWER_DIR)/$(POWER_NAME).rpt

# Stages, buffers, insertion, skew and slew of the core clock's tree, with each level's power when the
# estimate of the same name exists
.PHONY: clock-figures
clock-figures:
	@test -f $(POWER_DB) || { echo "clock-figures: no database $(POWER_DB)" >&2; exit 1; }
	@mkdir -p $(POWER_DIR)
	for corner in slow typ; do \
		POWER_DB=$(POWER_DB) POWER_PARASITICS=$(POWER_PARASITICS) CLOCK_CORNER=$$corner \
			POWER_TABLE=$(POWER_DIR)/$(POWER_NAME).tsv CLOCK_REPORT=$(POWER_DIR)/$(POWER_NAME)_clock_$$corner.rpt \
			POWER_LIBS="$(POWER_LIBS)" $(OPENROAD_RUN) scripts/power/clock_tree_figures.tcl 2>&1 \
			| tee $(POWER_DIR)/$(POWER_NAME)_clock_$$corner.log; \
	done

# Core clock arrivals at slow, estimated by wire class as the tree stage does, or from POWER_SPEF
# (scripts/power/clock_arrivals.tcl), and two such dumps compared (scripts/power/clock_compare.py)
CLOCK_ARRIVALS ?= $(POWER_DIR)/$(POWER_NAME)_arrivals.txt
.PHONY: clock-arrivals clock-compare
clock-arrivals:
	@test -f $(POWER_DB) || { echo "clock-arrivals: no database $(POWER_DB)" >&2; exit 1; }
	@mkdir -p $(dir $(CLOCK_ARRIVALS))
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) CLOCK_ARRIVALS=$(CLOCK_ARRIVALS) \
		$(OPENROAD_RUN) scripts/power/clock_arrivals.tcl 2>&1 | tee $(CLOCK_ARRIVALS:.txt=.log)
clock-compare:
	@test -n "$(FIRST)" -a -n "$(SECOND)" || { echo "clock-compare: give FIRST and SECOND dumps" >&2; exit 1; }
	$(PYTHON_EXE) scripts/power/clock_compare.py $(FIRST) $(SECOND)

# Settings of the power-driven tree and repair that the stages' own settings files do not list
CTS_POWER_SETTINGS := CLOCK_SIZES CLOCK_LEAF_SLEW CLOCK_TRUNK_SLEW
$(BUILD_DIR)/cts_power.settings: FORCE
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(foreach name,$(CTS_POWER_SETTINGS),'$(name)=$($(name))') | cmp -s - $@ || \
		printf '%s\n' $(foreach name,$(CTS_POWER_SETTINGS),'$(name)=$($(name))') > $@
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts_power.settings

PLACE_POWER_SETTINGS := BROADCAST_PORTS BROADCAST_SLEW_MARGIN REPEATER_SLACK MAX_TRANSITION
$(BUILD_DIR)/place_power.settings: FORCE
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(foreach name,$(PLACE_POWER_SETTINGS),'$(name)=$($(name))') | cmp -s - $@ || \
		printf '%s\n' $(foreach name,$(PLACE_POWER_SETTINGS),'$(name)=$($(name))') > $@
$(BUILD_DIR)/place.odb $(BUILD_DIR)/cts.odb $(BUILD_DIR)/grt.odb: $(BUILD_DIR)/place_power.settings flow/repair.tcl

# Setup and hold in both modes at both corners, with the stage's own wire estimate, one session a mode
.PHONY: power-timing
power-timing:
	@test -f $(POWER_DB) || { echo "power-timing: no database $(POWER_DB)" >&2; exit 1; }
	for mode in func shift; do \
		POWER_DB=$(POWER_DB) POWER_PARASITICS=$(POWER_PARASITICS) TIMING_MODE=$$mode \
			TIMING_REPORT=$(POWER_DIR)/$(POWER_NAME)_timing_$$mode.rpt $(OPENROAD_RUN) scripts/power/mode_timing.tcl 2>&1 \
			| tee $(POWER_DIR)/$(POWER_NAME)_timing_$$mode.log; \
	done
