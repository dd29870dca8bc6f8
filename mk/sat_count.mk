# Saturation count ECO on the release 1.2 layout

SAT_COUNT := build/sat_count
SAT_COUNT_SRC := $(SAT_COUNT)/src
SAT_COUNT_PATCHES := eco/sat_count_rtl.patch eco/sat_count_bench.patch
SAT_COUNT_INPUTS := design.json $(wildcard rtl/*.sv tb/* model/*.py) $(shell find tests/cases -type f 2>/dev/null)
SAT_COUNT_SYNTH := $(SAT_COUNT)/synth
SAT_COUNT_FLOW := $(SAT_COUNT)/flow

.PHONY: sat-count-src sat-count-synth

sat-count-src: $(SAT_COUNT_SRC)/design.json
sat-count-synth: $(SAT_COUNT_SYNTH)/synth.v

# Copy the released sources and apply the patches, RTL first
$(SAT_COUNT_SRC)/design.json: $(SAT_COUNT_INPUTS) $(wildcard $(SAT_COUNT_PATCHES)) scripts/eco/patched_design.py
	rm -rf $(SAT_COUNT_SRC)
	mkdir -p $(SAT_COUNT_SRC)
	cp -r --parents rtl tb model tests/cases $(SAT_COUNT_SRC)/
	cp design.json $(SAT_COUNT_SRC)/design.json.base
	@for patch in $(SAT_COUNT_PATCHES); do \
		test -f $$patch || { echo "sat-count: $$patch is missing" >&2; exit 1; }; \
		echo "sat-count: applying $$patch"; \
		patch -d $(SAT_COUNT_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	mv $(SAT_COUNT_SRC)/design.json.base $@.tmp
	$(PYTHON) scripts/eco/patched_design.py $@.tmp --prefix $(SAT_COUNT_SRC)
	mv $@.tmp $@

# Synthesis of the patched RTL with the flow's own script and settings. The stage runs in a make of
# its own, which rebuilds it only when its inputs change.
ifneq ($(BUILD_DIR),$(SAT_COUNT_SYNTH))
$(SAT_COUNT_SYNTH)/synth.v: $(SAT_COUNT_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory BUILD_DIR=$(SAT_COUNT_SYNTH) RTL_DIR=$(SAT_COUNT_SRC)/rtl \
		RTL_FILES="$(patsubst rtl/%,$(SAT_COUNT_SRC)/rtl/%,$(RTL_FILES))" synth
endif

# Registers whose next state the patch changes: the new counters, the read data bits of SAT_COUNT's
# fields, and the fabric registers behind the address decode, which now maps 0x018
export SAT_COUNT_REGISTERS = u_ahb_regs.saturated_* u_ahb_regs.read_data[[][0-9][]]_reg u_ahb_regs.read_data[[]1[0-9][]]_reg \
	u_ahb_regs.read_data[[]2[4-9][]]_reg u_ahb_regs.read_data[[]3[01][]]_reg u_ahb_regs.bus_state* u_ahb_regs.hreadyout_reg \
	u_ahb_regs.hresp_reg u_ahb_regs.hold_index* u_ahb_regs.hold_write_reg
# The new flops' clock branch hangs from an ungated net that one of these drives, with a free load and
# no register below it later than SAT_COUNT_CLOCK_SUBTREE (ns at slow). Of the nearest such nets, up to
# SAT_COUNT_CLOCK_TRIALS, the first that puts the new flops inside the window (ns at slow) is taken: inside
# the 2.00 ns insertion target with room for the route, and off the early end of the tree, since a leaf
# that put its flops at 1.669 ns took the skew from 0.249 to 0.277 ns against the 0.30 ns target.
export SAT_COUNT_CLOCK_DRIVERS = sg13g2_buf_8 sg13g2_buf_16
export SAT_COUNT_CLOCK_WINDOW = 1.72 1.88
export SAT_COUNT_CLOCK_SUBTREE = 1.90
export SAT_COUNT_CLOCK_TRIALS = 20
export SAT_COUNT_BRANCH_BUFFER = sg13g2_buf_8
export SAT_COUNT_LEAF_BUFFER = sg13g2_buf_4
SAT_COUNT_SETTINGS := SAT_COUNT_REGISTERS SAT_COUNT_CLOCK_DRIVERS SAT_COUNT_CLOCK_WINDOW SAT_COUNT_CLOCK_SUBTREE SAT_COUNT_CLOCK_TRIALS \
	SAT_COUNT_BRANCH_BUFFER SAT_COUNT_LEAF_BUFFER SCAN_FLOP SCAN_COLUMN_WIDTH SYNC_FIRST_STAGE \
	CLOCK_FANOUT_LEAF CLOCK_FANOUT_TRUNK TIEHI TIELO $(ECO_SETTINGS)

.PHONY: sat-count-eco
sat-count-eco: $(SAT_COUNT_FLOW)/final.odb

# The ECO's rules stand only where its folder is not the build folder, since a make of the base rules in
# that folder, as the hand-off and the own checks of the ECO's layout run, must not see them
ifneq ($(BUILD_DIR),$(SAT_COUNT_FLOW))

$(SAT_COUNT_FLOW)/eco.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(SAT_COUNT_SETTINGS),'$(name)=$($(name))') | cmp -s - $@ || \
		printf '%s\n' $(foreach name,$(SAT_COUNT_SETTINGS),'$(name)=$($(name))') > $@

# Cones of the changed registers in the patched netlist
$(SAT_COUNT_FLOW)/patch.json: $(SAT_COUNT_SYNTH)/synth.v scripts/eco/cone_patch.py $(SAT_COUNT_FLOW)/eco.settings
	$(PYTHON) scripts/eco/cone_patch.py $< --liberty $(SLOW_LIBS) --registers $(SAT_COUNT_REGISTERS) --out $@ \
		| tee $(SAT_COUNT_FLOW)/patch.log

# The ECO on release 1.2's final database, one database a step
$(SAT_COUNT_FLOW)/final.odb: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt $(SAT_COUNT_FLOW)/patch.json \
		flow/sat_count_eco.tcl flow/eco.tcl flow/antenna.tcl flow/scan.tcl flow/open_nets.tcl flow/load.tcl \
		$(SDC_FUNC) $(SDC_SHIFT) $(SAT_COUNT_FLOW)/eco.settings
	@mkdir -p $(SAT_COUNT_FLOW)/logs
	@echo "== sat-count-eco: started $$(date +%T)"
	@start=$$(date +%s); \
	BUILD_DIR=$(SAT_COUNT_FLOW) SAT_COUNT_START=$(BUILD_DIR)/final.odb SAT_COUNT_START_CHAINS=$(BUILD_DIR)/scan_chains.txt \
		SAT_COUNT_PATCH=$(SAT_COUNT_FLOW)/patch.json $(OPENROAD_RUN) flow/sat_count_eco.tcl 2>&1 \
		| tee $(SAT_COUNT_FLOW)/logs/sat_count_eco.log; \
	echo "sat-count-eco $$(( $$(date +%s) - start ))" >> $(SAT_COUNT_FLOW)/times.txt
	@test -f $@
endif
