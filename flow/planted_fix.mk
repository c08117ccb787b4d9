# planted late fixes for the metal-only ECO stage
# Each case in tests/cases has its RTL patch and design.json, whose sources are the patched copy in the
# case's own build folder, where signoff/acq_engine_fix*.toml expect its netlist too.
FIX_CASE ?= planted_fix
FIX_BUILD_planted_fix := build/fix
FIX_BUILD_start_in_front_end_reset := build/fix2
FIX = $(or $(FIX_BUILD_$(FIX_CASE)),$(error unknown FIX_CASE $(FIX_CASE)))
FIX_PATCH = tests/cases/$(FIX_CASE)/rtl.patch
FIX_DESIGN = tests/cases/$(FIX_CASE)/design.json
FIX_NETLIST = $(FIX)/1_synth.v
FIX_ORFS_WORK = $(abspath $(FIX)/orfs)
FIX_ORFS_RESULTS = $(FIX_ORFS_WORK)/results/ihp-sg13g2/acq_engine/base
FIX_SYNTH_INPUTS = $(FIX_PATCH) $(FIX_DESIGN) $(RTL_FILES) flow/config.mk $(SRAM_VIEWS)

.PHONY: fix-rtl fix-synth do-fix-synth fix2-synth

fix-rtl:
	rm -rf $(FIX)/rtl
	mkdir -p $(FIX)/rtl
	cp $(RTL_FILES) $(FIX)/rtl/
	patch -d $(FIX) -p1 -s --no-backup-if-mismatch < $(FIX_PATCH)

fix-synth:
	@if $(call current,$(FIX_NETLIST),$(FIX_SYNTH_INPUTS),TAPS=$(TAPS) src=checkout); then echo "fix-synth: up to date"; \
	else $(MAKE) --no-print-directory do-fix-synth; fi

# same ORFS synthesis and settings as revision A's netlist, on the patched copy
do-fix-synth: fix-rtl
	rm -f $(FIX_NETLIST).hash
	rm -rf $(FIX_ORFS_RESULTS) $(FIX_ORFS_WORK)/logs $(FIX_ORFS_WORK)/reports
	mkdir -p $(FIX)/reports
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(FIX_ORFS_WORK) NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) DESIGN_JSON=$(abspath $(FIX_DESIGN)) synth
	sed -e 's#"$(SOURCE_PREFIX)/#"#g' -e 's#|$(SOURCE_PREFIX)/#|#g' $(FIX_ORFS_RESULTS)/1_2_yosys.v > $(FIX_NETLIST)
	! grep -n -m3 -F -e '$(SOURCE_PREFIX)/' -e '$(CURDIR)' $(FIX_NETLIST)
	cp $(FIX_ORFS_WORK)/reports/ihp-sg13g2/acq_engine/base/synth_stat.txt $(FIX)/reports/synth_stat.txt
	$(call stamp,$(FIX_NETLIST),$(FIX_SYNTH_INPUTS),TAPS=$(TAPS) src=checkout)

# the second case, a fix of the sequencer
fix2-synth:
	@$(MAKE) --no-print-directory fix-synth FIX_CASE=start_in_front_end_reset
