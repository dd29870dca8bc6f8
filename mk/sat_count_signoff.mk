# Sign-off of the saturation count ECO

SAT_COUNT_FLOW ?= $(SAT_COUNT)/flow
SAT_COUNT_HANDOFF ?= $(SAT_COUNT)/handoff
SAT_COUNT_VIEWS ?= views_sat_count
SAT_COUNT_CHECKS ?= build/checks_sat_count
SAT_COUNT_SPEF_DIR ?= build/signoff/hpf_sat_count/parasitics
SAT_COUNT_CHIP_TRIAL ?= $(SAT_COUNT)/chip_trial

SAT_COUNT_LAYOUT = $(SAT_COUNT_FLOW)/final.odb $(SAT_COUNT_FLOW)/final.gds
SAT_COUNT_VIEW_FILES = hpf.lef hpf_slow.lib hpf_fast.lib hpf_func_slow.sdc hpf_func_fast.sdc hpf_shift_slow.sdc hpf_shift_fast.sdc
SAT_COUNT_RTL_FILES = $(patsubst rtl/%,$(SAT_COUNT_SRC)/rtl/%,$(RTL_FILES))

# The base rules run in a sub-make with BUILD_DIR in the ECO's folder. There final.odb has the closure
# ECO's rule (a copy of eco.odb, at the end of the whole flow), so -o keeps the sub-make from building
# the flow again. It also keeps it from renewing files made from an earlier ECO layout, so
# sat_count_drop_older removes those first.
SAT_COUNT_AS_BUILT = --no-print-directory BUILD_DIR=$(SAT_COUNT_FLOW) $(addprefix -o ,$(SAT_COUNT_LAYOUT))

# Remove the files under folder $(1) that are older than file $(2), of those that find's tests $(3) pick
define sat_count_drop_older
@if [ -d $(1) ]; then \
	find $(1) -type f $(3) ! -newer $(2) -print -delete | sed 's|^|sat-count: removed, older than $(2): |'; \
fi
endef

.PHONY: sat-count-gds sat-count-handoff sat-count-views sat-count-own-checks sat-count-chip-trial signoff-sat-count

ifneq ($(BUILD_DIR),$(SAT_COUNT_FLOW))

sat-count-gds: $(SAT_COUNT_FLOW)/final.gds

# Stream from the DEF's own folder, as for the base layout
$(SAT_COUNT_FLOW)/final.gds: $(SAT_COUNT_FLOW)/final.odb flow/stream.py $(BUILD)/gds.settings
	@mkdir -p $(SAT_COUNT_FLOW)/logs
	cd $(SAT_COUNT_FLOW) && $(KLAYOUT) -b -r $(CURDIR)/flow/stream.py \
		-rd def_file=final.def -rd gds_file=final.gds -rd top_name=$(DESIGN) 2>&1 | tee logs/gds.log

sat-count-handoff: $(SAT_COUNT_LAYOUT)
	$(call sat_count_drop_older,$(SAT_COUNT_HANDOFF),$(SAT_COUNT_FLOW)/final.odb)
	$(call sat_count_drop_older,$(SAT_COUNT_HANDOFF),$(SAT_COUNT_FLOW)/final.gds,-name hpf.gds)
	$(MAKE) $(SAT_COUNT_AS_BUILT) HANDOFF_DIR=$(SAT_COUNT_HANDOFF) handoff

# Copy the views that sign-off compares, for commit
sat-count-views: sat-count-handoff
	mkdir -p $(SAT_COUNT_VIEWS)
	cp $(addprefix $(SAT_COUNT_HANDOFF)/,$(SAT_COUNT_VIEW_FILES)) $(SAT_COUNT_VIEWS)/

# The reset check reads the patched RTL, and the others the ECO's layout with its sign-off parasitics
sat-count-own-checks: $(SAT_COUNT_FLOW)/final.odb $(SAT_COUNT_SRC)/design.json
	$(call sat_count_drop_older,$(SAT_COUNT_CHECKS),$(SAT_COUNT_FLOW)/final.odb)
	$(MAKE) $(SAT_COUNT_AS_BUILT) -k CHECKS=$(SAT_COUNT_CHECKS) SPEF_DIR=$(SAT_COUNT_SPEF_DIR) \
		RTL_DIR=$(SAT_COUNT_SRC)/rtl RTL_FILES="$(SAT_COUNT_RTL_FILES)" \
		SCAN_CHAINS=$(SAT_COUNT_FLOW)/scan_chains.txt own-checks

sat-count-chip-trial: $(addprefix $(SAT_COUNT_VIEWS)/,hpf.lef hpf_slow.lib hpf_fast.lib)
	$(MAKE) --no-print-directory CHIP_TRIAL_ABSTRACT=$(SAT_COUNT_VIEWS)/hpf.lef \
		CHIP_TRIAL_SLOW_MODEL=$(SAT_COUNT_VIEWS)/hpf_slow.lib CHIP_TRIAL_FAST_MODEL=$(SAT_COUNT_VIEWS)/hpf_fast.lib \
		CHIP_TRIAL_DIR=$(SAT_COUNT_CHIP_TRIAL) CHIP_TRIAL_PICTURE=$(SAT_COUNT_CHIP_TRIAL)/chip_trial_edge.png chip-trial

# The ECO and its sign-off, each part even after a failed one. After a failed ECO the later parts take
# its database as it stands, since each of them would otherwise run the ECO again.
signoff-sat-count: $(BUILD)/final.odb
	@( failed=""; \
	$(call signoff_part,sat-count-eco,$(SIGNOFF_MAKE) sat-count-synth sat-count-eco) \
	as_built=$$([ -z "$$failed" ] || echo "-o $(SAT_COUNT_FLOW)/final.odb"); \
	$(call signoff_part,sat-count-gds,$(SIGNOFF_MAKE) $$as_built sat-count-gds) \
	$(call signoff_part,sat-count-handoff,$(SIGNOFF_MAKE) $$as_built sat-count-handoff) \
	$(call signoff_part,signoff-hpf_sat_count,$(SIGNOFF_RUN) signoff/hpf_sat_count.toml $(SIGNOFF_FLAGS)) \
	$(call signoff_part,sat-count-own-checks,$(SIGNOFF_MAKE) $$as_built sat-count-own-checks) \
	if [ -n "$$failed" ]; then echo "signoff-sat-count: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-sat-count: every part passed" ) 2>&1 | sed -u 's/^/hpf_sat_count | /'

endif
