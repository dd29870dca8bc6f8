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

# Clock skew and insertion delay at both corners
check-clock-skew:
	CHECK_DB=$(CHECK_DB) CHECK_CORNER=slow CHECK_SPEF_DIR=$(SPEF_DIR) $(OPENROAD_CHECK) scripts/timing/clock_skew.tcl
	CHECK_DB=$(CHECK_DB) CHECK_CORNER=fast CHECK_SPEF_DIR=$(SPEF_DIR) $(OPENROAD_CHECK) scripts/timing/clock_skew.tcl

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
	scripts/expect_failure.sh check-clock-skew "no clock tree is built" $(NEGATIVE)/clock_skew.log \
		env CHECK_DB=$(BUILD_DIR)/place.odb CHECK_CORNER=slow $(OPENROAD_CHECK) scripts/timing/clock_skew.tcl \
		|| failed=$$((failed + 1)); \
	scripts/expect_failure.sh check-stall "negative slack" $(NEGATIVE)/stall.log \
		env CHECK_DB=$(CHECK_DB) CHECK_CORNER=slow CHECK_SPEF_DIR=$(SPEF_DIR) SDC_FUNC=tests/checks/stall_tight.sdc \
		$(OPENROAD_CHECK) scripts/timing/stall_report.tcl || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "check-negative: FAIL, $$failed of 5 checks did not fail as expected"; exit 1; fi; \
	echo "check-negative: PASS, all 5 checks fail on their bad inputs"
