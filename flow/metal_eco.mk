# release 1.3: the metal-only fix on each revision's base final database
# The base is release 1.2.1's layout, built from rtl/ with eco/metal_fix/rtl.patch taken back out. The fix
# stage joins spare cells by eco/metal_fix/netlist.patch and writes the fixed copy and its views.
FIX_NETLIST_PATCH := eco/metal_fix/netlist.patch
FIXED := build/fixed
FIXED_B := build/fixed_b
FIX_MOVED := build/fix_moved

# one revision's fix, chosen by FIX_REVISION and FIX_DIR
FIX_DIR ?= $(FIXED)
FIX_REVISION ?= a
FIX_B = $(filter b,$(FIX_REVISION))
FIX_START = $(if $(FIX_B),$(REVB_FINAL),$(FINAL))
FIX_START_STAMP = $(if $(FIX_B),$(REVB_GDS).hash,$(GDS).hash)
FIX_HANDOFF = $(if $(FIX_B),$(HANDOFF_B),$(HANDOFF))
FIX_PARASITICS = $(FIX_DIR)/parasitics/6_final
FIX_OPENROAD = $(PIN) env PROJECT_ROOT=$(CURDIR) FLOW_DIR=$(FIX_DIR) FLOW_SETTINGS=$(SETTINGS) NUM_CORES=$(NUM_CORES) \
	FIX_START=$(FIX_START) FIX_PATCH=$(FIX_NETLIST_PATCH) FIX_DIR=$(FIX_DIR) openroad -threads $(NUM_CORES) -no_init -exit

# Revision B's views are written as revision B writes its own, with eco/func_b.sdc in functional mode.
FIX_HANDOFF_SCRIPT = $(if $(FIX_B),eco/handoff_b.tcl,flow/handoff.tcl)
FIX_FUNC_SDC = $(if $(FIX_B),constraints/func.sdc eco/func_b.sdc,constraints/func.sdc)
fix_view_sdc = $(if $(filter shift,$(1)),constraints/shift.sdc,$(if $(filter-out abstract,$(1)),$(FIX_FUNC_SDC)))
fix_session = VIEW=$(1) HANDOFF_DIR=$(FIX_HANDOFF) $(if $(FIX_B),MODE_SDC="$(call fix_view_sdc,$(1))" REVB_DIR=$(FIX_DIR)) \
	$(FIX_OPENROAD) $(FIX_HANDOFF_SCRIPT) 2>&1 | tee $(FIX_HANDOFF)/logs/$(1).log

FIX_INPUTS = $(FIX_START_STAMP) $(FIX_NETLIST_PATCH) $(SETTINGS) flow/metal_eco.tcl flow/rc.tcl flow/extract.tcl \
	$(FIX_HANDOFF_SCRIPT) flow/view_note.tcl scripts/report_fix_paths.tcl scripts/scan_shift.py $(FIX_FUNC_SDC) constraints/shift.sdc

.PHONY: fix fix-b metal-eco do-metal-eco check-base

fix: final
	$(MAKE) --no-print-directory check-base BASE_LEVELS=acq_engine BASE_WORK=$(REPEAT_WORK)/base_a
	@$(MAKE) --no-print-directory metal-eco FIX_REVISION=a FIX_DIR=$(FIXED)

fix-b: revb
	$(MAKE) --no-print-directory check-base
	@$(MAKE) --no-print-directory metal-eco FIX_REVISION=b FIX_DIR=$(FIXED_B)

# The base must be release 1.2.1's layout exactly, so its stage digests are compared with the manifest
# before a fix is made on it. Revision A's fix needs only revision A's stages.
BASE_LEVELS ?= acq_engine acq_engine_b
BASE_WORK ?= $(REPEAT_WORK)/base

check-base:
	$(STAGE_DIGESTS) check $(BUILD) $(STAGE_FOLDERS) --manifest $(MANIFEST) --work $(BASE_WORK) \
		--jobs $(NUM_CORES) --levels $(BASE_LEVELS)

metal-eco:
	@test -f $(FIX_START_STAMP) || { echo "metal-eco: $(FIX_START) is not a finished database; run make final or make revb"; exit 1; }
	@if $(call current,$(FIX_DIR)/6_final.gds,$(FIX_INPUTS)); then echo "metal-eco: $(FIX_DIR) up to date"; \
	else $(MAKE) --no-print-directory do-metal-eco; fi

do-metal-eco:
	rm -f $(FIX_DIR)/6_final.gds.hash
	mkdir -p $(FIX_DIR)/logs $(FIX_HANDOFF)/logs
	$(FIX_OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(FIX_DIR)/logs/metal_eco.log
	FIX_DB=$(FIX_DIR)/6_final.odb FIX_MODE=func FIX_MODE_SDC="$(FIX_FUNC_SDC)" \
		$(FIX_OPENROAD) scripts/report_fix_paths.tcl 2>&1 | tee $(FIX_DIR)/logs/fix_paths_func.log
	FIX_DB=$(FIX_DIR)/6_final.odb FIX_MODE=shift FIX_MODE_SDC=constraints/shift.sdc \
		$(FIX_OPENROAD) scripts/report_fix_paths.tcl 2>&1 | tee $(FIX_DIR)/logs/fix_paths_shift.log
	$(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(FIX_DIR)/6_final.v --out $(FIX_DIR)/scan \
		--list $(FIX_DIR)/reports/scan_chains.txt --list-only
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(FIX_DIR)/klayout.lyt --lef-files $(LEFS) --reference-dir $(FIX_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(PIN) klayout -zz -rd design_name=acq_engine -rd in_def=$(FIX_DIR)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(FIX_DIR)/6_final.gds \
		-rd tech_file=$(FIX_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FIX_DIR)/logs/6_stream.log
	! grep -q "ERROR" $(FIX_DIR)/logs/6_stream.log
	$(PIN) $(PYTHON_EXE) flow/layout_image.py $(FIX_DIR)/6_final.def $(FIX_DIR)/reports/6_final.png $(LEFS)
	cp $(FIX_DIR)/6_final.gds $(FIX_HANDOFF)/acq_engine.gds
	cp $(FIX_DIR)/6_final.odb $(FIX_HANDOFF)/acq_engine.odb
	cp $(FIX_DIR)/6_final.v $(FIX_HANDOFF)/acq_engine.v
	cp $(FIX_DIR)/6_final.def $(FIX_HANDOFF)/acq_engine.def
	cp $(FIX_PARASITICS)/slow.spef $(FIX_HANDOFF)/acq_engine_slow.spef
	cp $(FIX_PARASITICS)/fast.spef $(FIX_HANDOFF)/acq_engine_fast.spef
	$(foreach view,abstract slow fast func shift,$(call fix_session,$(view)) || exit 1;)
	cp $(FIX_DIR)/reports/scan_chains.txt $(FIX_HANDOFF)/acq_engine_scan_chains.txt
	@$(call check_handoff,$(FIX_HANDOFF))
	@status=$(FIX_DIR)/reports/metal_eco_status.txt; \
	if grep -qx "router markers 0" $$status && grep -qx "antenna violations 0" $$status && \
		grep -qx "nets not checked 0" $$status && grep -qx "wires beyond the base extent 0" $$status; then \
		echo "metal-eco: routed clean"; \
	else echo "metal-eco: $$(paste -sd, $$status 2>/dev/null || echo 'no status written')"; exit 1; fi
	$(call stamp,$(FIX_DIR)/6_final.gds,$(FIX_INPUTS))

# the netlist synthesized from rtl/, which carries the fix, for sign-off's logic checks
FIXED_NETLIST := $(FIXED)/1_synth.v
FIXED_ORFS_WORK = $(abspath $(FIXED)/orfs)
FIXED_ORFS_RESULTS = $(FIXED_ORFS_WORK)/results/ihp-sg13g2/acq_engine/base
FIXED_SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk $(SRAM_VIEWS)

.PHONY: fixed-synth do-fixed-synth

fixed-synth:
	@if $(call current,$(FIXED_NETLIST),$(FIXED_SYNTH_INPUTS),TAPS=$(TAPS) src=checkout); then echo "fixed-synth: up to date"; \
	else $(MAKE) --no-print-directory do-fixed-synth; fi

do-fixed-synth:
	rm -f $(FIXED_NETLIST).hash
	rm -rf $(FIXED_ORFS_RESULTS) $(FIXED_ORFS_WORK)/logs $(FIXED_ORFS_WORK)/reports
	mkdir -p $(FIXED)/reports
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(FIXED_ORFS_WORK) NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) DESIGN_JSON=$(abspath $(DESIGN_JSON)) synth
	sed -e 's#"$(SOURCE_PREFIX)/#"#g' -e 's#|$(SOURCE_PREFIX)/#|#g' $(FIXED_ORFS_RESULTS)/1_2_yosys.v > $(FIXED_NETLIST)
	! grep -n -m3 -F -e '$(SOURCE_PREFIX)/' -e '$(CURDIR)' $(FIXED_NETLIST)
	cp $(FIXED_ORFS_WORK)/reports/ihp-sg13g2/acq_engine/base/synth_stat.txt $(FIXED)/reports/synth_stat.txt
	$(call stamp,$(FIXED_NETLIST),$(FIXED_SYNTH_INPUTS),TAPS=$(TAPS) src=checkout)

# the fixed copy of revision A with one of its spare cells moved by a site, which sign-off's frozen
# check must refuse
.PHONY: fix-moved fix-moved-signoff

fix-moved: fix
	rm -rf $(FIX_MOVED)
	mkdir -p $(FIX_MOVED)
	FIX_DB=$(FIXED)/6_final.odb FIX_USED=$(FIXED)/reports/spares_used.txt FAULT_DIR=$(FIX_MOVED) \
		$(OPENROAD) tests/cases/spare_moved.tcl 2>&1 | tee $(FIX_MOVED)/spare_moved.log
	test -s $(FIX_MOVED)/6_final.odb

fix-moved-signoff: fix-moved fixed-synth
	mkdir -p build/signoff
	! $(PIN) signoff run signoff/acq_engine_fix_moved.toml --only logic --out build/signoff/acq_engine_fix_moved \
		| tee build/signoff/acq_engine_fix_moved.log
	grep -q "^FAIL  frozen " build/signoff/acq_engine_fix_moved.log

# the layers whose shapes the fix changed, from the GDS of each revision's base and fixed copy
.PHONY: check-layers check-layers-fault

check-layers:
	mkdir -p $(OWN)
	$(PIN) $(PYTHON_EXE) scripts/gds_layers.py $(GDS) $(FIXED)/6_final.gds | tee $(OWN)/layers_a.txt
	$(PIN) $(PYTHON_EXE) scripts/gds_layers.py $(REVB_GDS) $(FIXED_B)/6_final.gds | tee $(OWN)/layers_b.txt

# Revision B adds a cell and moves 61 against revision A, so its base against revision A's must fail.
check-layers-fault:
	mkdir -p $(OWN)
	! $(PIN) $(PYTHON_EXE) scripts/gds_layers.py $(GDS) $(REVB_GDS) | tee $(OWN)/layers_fault.txt
	grep -q "^FAIL  placements" $(OWN)/layers_fault.txt
