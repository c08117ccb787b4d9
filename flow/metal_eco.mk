# metal-only fix on revision A's routed database
# The netlist patch has a name of its own, since FIX_PATCH is the planted fix's RTL patch.
FIX_START ?= $(FINAL)
FIX_NETLIST_PATCH ?= tests/cases/planted_fix/netlist.patch
FIX_DIR ?= build/fix
FIX_MOVED := build/fix_moved
FIX_HANDOFF = $(FIX_DIR)/handoff
FIX_PARASITICS = $(FIX_DIR)/parasitics/6_final
FIX_OPENROAD = $(PIN) env PROJECT_ROOT=$(CURDIR) FLOW_DIR=$(FIX_DIR) FLOW_SETTINGS=$(SETTINGS) NUM_CORES=$(NUM_CORES) \
	FIX_START=$(FIX_START) FIX_PATCH=$(FIX_NETLIST_PATCH) FIX_DIR=$(FIX_DIR) openroad -threads $(NUM_CORES) -no_init -exit
FIX_INPUTS = $(FIX_START) $(FIX_NETLIST_PATCH) $(SETTINGS) flow/metal_eco.tcl flow/rc.tcl flow/extract.tcl flow/handoff.tcl \
	flow/view_note.tcl constraints/func.sdc constraints/shift.sdc
fix_session = VIEW=$(1) HANDOFF_DIR=$(FIX_HANDOFF) $(FIX_OPENROAD) flow/handoff.tcl 2>&1 | tee $(FIX_HANDOFF)/logs/$(1).log

.PHONY: metal-eco do-metal-eco metal-eco-moved metal-eco-signoff

# Revision A must be finished already, as for revision B.
metal-eco:
	@test -f $(if $(filter $(FINAL),$(FIX_START)),$(GDS).hash,$(FIX_START)) || \
		{ echo "metal-eco: $(FIX_START) is not a finished database; run make final"; exit 1; }
	@test -f $(FIX_NETLIST_PATCH) || { echo "metal-eco: patch $(FIX_NETLIST_PATCH) is missing"; exit 1; }
	@if $(call current,$(FIX_DIR)/6_final.gds,$(FIX_INPUTS)); then echo "metal-eco: up to date"; \
	else $(MAKE) --no-print-directory do-metal-eco; fi

do-metal-eco:
	rm -f $(FIX_DIR)/6_final.gds.hash
	mkdir -p $(FIX_DIR)/logs $(FIX_HANDOFF)/logs
	$(FIX_OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(FIX_DIR)/logs/metal_eco.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(FIX_DIR)/klayout.lyt --lef-files $(LEFS) --reference-dir $(FIX_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(PIN) klayout -zz -rd design_name=acq_engine -rd in_def=$(FIX_DIR)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(FIX_DIR)/6_final.gds \
		-rd tech_file=$(FIX_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FIX_DIR)/logs/6_stream.log
	! grep -q "ERROR" $(FIX_DIR)/logs/6_stream.log
	cp $(FIX_DIR)/6_final.gds $(FIX_HANDOFF)/acq_engine.gds
	cp $(FIX_DIR)/6_final.v $(FIX_HANDOFF)/acq_engine.v
	cp $(FIX_DIR)/6_final.def $(FIX_HANDOFF)/acq_engine.def
	cp $(FIX_PARASITICS)/slow.spef $(FIX_HANDOFF)/acq_engine_slow.spef
	cp $(FIX_PARASITICS)/fast.spef $(FIX_HANDOFF)/acq_engine_fast.spef
	for view in abstract slow fast func shift; do $(call fix_session,$$view) || exit 1; done
	@$(call check_handoff,$(FIX_HANDOFF))
	$(call stamp,$(FIX_DIR)/6_final.gds,$(FIX_INPUTS))

# the fix with one of its spare cells moved by a site, which sign-off's frozen check must refuse
metal-eco-moved: metal-eco
	rm -rf $(FIX_MOVED)
	mkdir -p $(FIX_MOVED)
	FIX_DB=$(FIX_DIR)/6_final.odb FIX_USED=$(FIX_DIR)/reports/spares_used.txt FAULT_DIR=$(FIX_MOVED) \
		$(OPENROAD) tests/cases/spare_moved.tcl 2>&1 | tee $(FIX_MOVED)/spare_moved.log
	test -s $(FIX_MOVED)/6_final.odb

# The fix's sign-off also reads the patched RTL and its netlist (fix-synth).
metal-eco-signoff: metal-eco-moved fix-synth
	mkdir -p build/signoff
	$(PIN) signoff run signoff/acq_engine_fix.toml --only logic,timing,layout,decks --out build/signoff/acq_engine_fix \
		| tee build/signoff/acq_engine_fix.log
	! grep -q "^FAIL " build/signoff/acq_engine_fix.log
	! $(PIN) signoff run signoff/acq_engine_fix_moved.toml --only logic --out build/signoff/acq_engine_fix_moved \
		| tee build/signoff/acq_engine_fix_moved.log
	grep -q "^FAIL  frozen " build/signoff/acq_engine_fix_moved.log
