# Own checks

PYTHON ?= python3
OPENROAD ?= openroad
CHECKS := build/checks
CHECK_THREADS := 3
OPENROAD_CHECK = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)

CHECK_DB ?= $(BUILD_DIR)/final.odb
NETLIST ?= $(CHECKS)/$(notdir $(basename $(CHECK_DB))).v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SPEF_DIR ?= build/signoff/hpf/parasitics
NETLIST_WORK = $(CHECKS)/$(1)_$(notdir $(basename $(2)))

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/$(SRAM).v $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: own-checks check-scan check-image check-reset-x check-clock-skew check-stall check-negative

own-checks: check-reset-x check-scan check-image check-clock-skew check-stall

# Write a netlist from a database of the flow
$(CHECKS)/%.v: $(BUILD_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(CHECKS)
	CHECK_DB=$< CHECK_NETLIST=$@ $(OPENROAD_CHECK) scripts/write_netlist.tcl

# Scan shift through every chain
check-scan: $(NETLIST)
	$(PYTHON) scripts/gate_sim/gate_sim.py scan --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
		--work $(call NETLIST_WORK,scan,$(NETLIST)) --threads $(CHECK_THREADS)

# Image bus latency
check-image: $(NETLIST)
	$(PYTHON) scripts/gate_sim/gate_sim.py image --netlist $(NETLIST) \
		--work $(call NETLIST_WORK,image,$(NETLIST)) --threads $(CHECK_THREADS)

# Four-state reset check on the RTL
check-reset-x:
	scripts/reset_x/run.sh $(CHECKS)/reset_x $(RTL_FILES) -- $(RESET_X_MODELS)

# Clock tree targets
CLOCK_SKEW_MAX_NS ?= 0.30
CLOCK_INSERTION_MAX_NS ?= 2.00
CLOCK_SLEW_MAX_PS ?= 150

# Clock tree figures, one session for each mode and corner
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typ fast
CLOCK_SDC_func = $(SDC_FUNC)
CLOCK_SDC_shift = $(SDC_SHIFT)
CLOCK_LIBS_slow = $(SLOW_LIBS)
CLOCK_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
CLOCK_LIBS_fast = $(FAST_LIBS)
CLOCK_WORK = $(CHECKS)/clock
CLOCK_CHECK = env CHECK_DB=$(CHECK_DB) CHECK_SPEF_DIR=$(SPEF_DIR) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
	CLOCK_INSERTION_MAX_NS=$(CLOCK_INSERTION_MAX_NS) CLOCK_SLEW_MAX_PS=$(CLOCK_SLEW_MAX_PS)
CLOCK_SESSION = $(CLOCK_CHECK) CHECK_MODE=$(1) CHECK_SDC=$(CLOCK_SDC_$(1)) CHECK_CORNER=$(2) \
	CHECK_LIBS="$(CLOCK_LIBS_$(2))" $(3) $(OPENROAD_CHECK) scripts/timing/clock_skew.tcl

# Every session runs even after a failure, so that the table holds every figure
check-clock-skew:
	@rm -rf $(CLOCK_WORK)
	@mkdir -p $(CLOCK_WORK)
	@failed=""; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	echo "check-clock-skew: $(mode) at the $(corner) corner (log $(CLOCK_WORK)/$(mode)_$(corner).log)"; \
	$(call CLOCK_SESSION,$(mode),$(corner),CHECK_TABLE=$(CLOCK_WORK)/clock_tree.rst) 2>&1 \
		| tee $(CLOCK_WORK)/$(mode)_$(corner).log || failed="$$failed $(mode)/$(corner)"; \
	)) \
	echo "check-clock-skew: table in $(CLOCK_WORK)/clock_tree.rst"; \
	if [ -n "$$failed" ]; then echo "check-clock-skew: FAIL in$$failed"; exit 1; fi; \
	echo "check-clock-skew: PASS in both modes at every corner"

# Stall and broadcast report at the slow corner
check-stall:
	CHECK_DB=$(CHECK_DB) CHECK_CORNER=slow CHECK_SPEF_DIR=$(SPEF_DIR) $(OPENROAD_CHECK) scripts/timing/stall_report.tcl

# Every check must fail on its bad input
NEGATIVE := $(CHECKS)/negative
check-negative: $(NETLIST)
	@rm -rf $(NEGATIVE)
	@mkdir -p $(NEGATIVE)/rtl
	@sed -f tests/checks/scan_broken_link.sed $(NETLIST) > $(NEGATIVE)/scan_broken_link.v
	@sed -f tests/checks/image_cut_bit.sed $(NETLIST) > $(NEGATIVE)/image_cut_bit.v
	@cp $(RTL_FILES) $(NEGATIVE)/rtl/
	@sed -i -f tests/checks/reset_x_lost_reset.sed $(NEGATIVE)/rtl/hpf_detector.sv
	@mkdir -p $(NEGATIVE)/spef_cut
	@awk -f tests/checks/clock_cut_root.awk $(firstword $(wildcard $(SPEF_DIR)/slow_*.spef) $(SPEF_DIR)/slow.spef) \
		> $(NEGATIVE)/spef_cut/slow_cut.spef
	@failed=0; \
	scripts/expect_failure.sh check-scan "do not shift as listed" $(NEGATIVE)/scan.log \
		$(PYTHON) scripts/gate_sim/gate_sim.py scan --netlist $(NEGATIVE)/scan_broken_link.v --chains $(SCAN_CHAINS) \
		--work $(NEGATIVE)/scan --threads $(CHECK_THREADS) || failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-image "does not follow img_in" $(NEGATIVE)/image.log \
		$(PYTHON) scripts/gate_sim/gate_sim.py image --netlist $(NEGATIVE)/image_cut_bit.v \
		--work $(NEGATIVE)/image --threads $(CHECK_THREADS) || failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-reset-x "a control output is unknown after reset" $(NEGATIVE)/reset_x.log \
		scripts/reset_x/run.sh $(NEGATIVE)/reset_x $(addprefix $(NEGATIVE)/rtl/,$(notdir $(RTL_FILES))) \
		-- $(RESET_X_MODELS) || failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-clock-skew "no clock tree is built" $(NEGATIVE)/clock_placed.log \
		$(call CLOCK_SESSION,func,slow,CHECK_DB=$(BUILD_DIR)/place.odb CHECK_TABLE=$(NEGATIVE)/clock_placed.rst) \
		|| failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-clock-skew "register skew [0-9.]* ns is over its target of 0.010 ns" \
		$(NEGATIVE)/clock_skew.log \
		$(call CLOCK_SESSION,func,slow,CLOCK_SKEW_MAX_NS=0.01 CHECK_TABLE=$(NEGATIVE)/clock_skew.rst) \
		|| failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-clock-skew "insertion delay [0-9.]* ns is over its target of 0.500 ns" \
		$(NEGATIVE)/clock_insertion.log \
		$(call CLOCK_SESSION,shift,slow,CLOCK_INSERTION_MAX_NS=0.50 CHECK_TABLE=$(NEGATIVE)/clock_insertion.rst) \
		|| failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-clock-skew "clock tree pins have a slew over their limit" \
		$(NEGATIVE)/clock_slew.log \
		$(call CLOCK_SESSION,func,fast,CHECK_SDC=tests/checks/clock_slew_tight.sdc CHECK_TABLE=$(NEGATIVE)/clock_slew.rst) \
		|| failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-clock-skew "extracted SPEF files for the typ corner" \
		$(NEGATIVE)/clock_no_spef.log \
		$(call CLOCK_SESSION,func,typ,CHECK_SPEF_DIR=tests/checks CHECK_TABLE=$(NEGATIVE)/clock_no_spef.rst) \
		|| failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-clock-skew "clock net clk has no extracted parasitics" \
		$(NEGATIVE)/clock_unannotated.log \
		$(call CLOCK_SESSION,func,slow,CHECK_SPEF_DIR=$(NEGATIVE)/spef_cut CHECK_TABLE=$(NEGATIVE)/clock_unannotated.rst) \
		|| failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-stall "negative slack" $(NEGATIVE)/stall.log \
		env CHECK_DB=$(CHECK_DB) CHECK_CORNER=slow CHECK_SPEF_DIR=$(SPEF_DIR) SDC_FUNC=tests/checks/stall_tight.sdc \
		$(OPENROAD_CHECK) scripts/timing/stall_report.tcl || failed=$$((failed + 1)); \
	scripts/expect_failure.sh open-nets "open nets in .*: clk$$" $(NEGATIVE)/open_nets.log \
		$(MAKE) -s open-nets OPEN_NETS_DB=$(CHECK_DB) OPEN_NETS_SPEF=$(NEGATIVE)/spef_cut/slow_cut.spef \
		|| failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "check-negative: FAIL, $$failed of 11 bad inputs did not fail as expected"; exit 1; fi; \
	echo "check-negative: PASS, all 11 bad inputs fail as expected"
