# metal-only fix on a finished routed database
# FIX_CASE picks the fix (flow/planted_fix.mk) and FIX_REVISION the revision that it is made on. The
# netlist patch has a name of its own, since FIX_PATCH is the case's RTL patch.
FIX_REVISION ?= a
FIX_SUFFIX = $(if $(filter b,$(FIX_REVISION)),_b)
FIX_START ?= $(if $(FIX_SUFFIX),$(REVB_FINAL),$(FINAL))
FIX_NETLIST_PATCH ?= tests/cases/$(FIX_CASE)/netlist.patch
FIX_DIR ?= $(FIX)$(FIX_SUFFIX)
FIX_MOVED := build/fix_moved
FIX_HANDOFF = $(FIX_DIR)/handoff
FIX_PARASITICS = $(FIX_DIR)/parasitics/6_final
FIX_OPENROAD = $(PIN) env PROJECT_ROOT=$(CURDIR) FLOW_DIR=$(FIX_DIR) FLOW_SETTINGS=$(SETTINGS) NUM_CORES=$(NUM_CORES) \
	FIX_START=$(FIX_START) FIX_PATCH=$(FIX_NETLIST_PATCH) FIX_DIR=$(FIX_DIR) openroad -threads $(NUM_CORES) -no_init -exit

# Revision B's views are written as revision B writes its own, with eco/func_b.sdc in functional mode.
FIX_HANDOFF_SCRIPT = $(if $(FIX_SUFFIX),eco/handoff_b.tcl,flow/handoff.tcl)
FIX_FUNC_SDC = $(if $(FIX_SUFFIX),constraints/func.sdc eco/func_b.sdc,constraints/func.sdc)
fix_view_sdc = $(if $(filter shift,$(1)),constraints/shift.sdc,$(if $(filter-out abstract,$(1)),$(FIX_FUNC_SDC)))
fix_session = VIEW=$(1) HANDOFF_DIR=$(FIX_HANDOFF) $(if $(FIX_SUFFIX),MODE_SDC="$(call fix_view_sdc,$(1))" REVB_DIR=$(FIX_DIR)) \
	$(FIX_OPENROAD) $(FIX_HANDOFF_SCRIPT) 2>&1 | tee $(FIX_HANDOFF)/logs/$(1).log

FIX_INPUTS = $(FIX_START) $(FIX_NETLIST_PATCH) $(SETTINGS) flow/metal_eco.tcl flow/rc.tcl flow/extract.tcl $(FIX_HANDOFF_SCRIPT) \
	flow/view_note.tcl $(FIX_FUNC_SDC) constraints/shift.sdc

# each fix and revision has its own sign-off configuration, named after its folder
FIX_SIGNOFF_NAME = acq_engine_$(notdir $(FIX_DIR))
FIX_SIGNOFF = signoff/$(FIX_SIGNOFF_NAME).toml
FIX_FINISHED = $(if $(filter $(FINAL),$(FIX_START)),$(GDS).hash,$(if $(filter $(REVB_FINAL),$(FIX_START)),$(REVB_GDS).hash,$(FIX_START)))

.PHONY: metal-eco do-metal-eco metal-eco-moved metal-eco-signoff

# The revision must be finished already, as revision A is for revision B.
metal-eco:
	@test -f $(FIX_FINISHED) || { echo "metal-eco: $(FIX_START) is not a finished database; run make final or make revb"; exit 1; }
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
	$(foreach view,abstract slow fast func shift,$(call fix_session,$(view)) || exit 1;)
	@$(call check_handoff,$(FIX_HANDOFF))
	@status=$(FIX_DIR)/reports/metal_eco_status.txt; \
	if grep -qx "router markers 0" $$status && grep -qx "antenna violations 0" $$status && \
		grep -qx "nets not checked 0" $$status; then echo "metal-eco: routed clean"; \
	else echo "metal-eco: $$(paste -sd, $$status 2>/dev/null || echo 'no status written')"; exit 1; fi
	$(call stamp,$(FIX_DIR)/6_final.gds,$(FIX_INPUTS))

# the fix with one of its spare cells moved by a site, which sign-off's frozen check must refuse
metal-eco-moved: metal-eco
	rm -rf $(FIX_MOVED)
	mkdir -p $(FIX_MOVED)
	FIX_DB=$(FIX_DIR)/6_final.odb FIX_USED=$(FIX_DIR)/reports/spares_used.txt FAULT_DIR=$(FIX_MOVED) \
		$(OPENROAD) tests/cases/spare_moved.tcl 2>&1 | tee $(FIX_MOVED)/spare_moved.log
	test -s $(FIX_MOVED)/6_final.odb

# The fix's sign-off also reads the patched RTL and its netlist (fix-synth). The moved copy has a
# configuration for the planted fix on revision A alone.
ifeq ($(FIX_DIR),build/fix)
metal-eco-signoff: metal-eco-moved fix-synth
else
metal-eco-signoff: metal-eco fix-synth
endif
	mkdir -p build/signoff
	$(PIN) signoff run $(FIX_SIGNOFF) --only logic,timing,layout,decks --out build/signoff/$(FIX_SIGNOFF_NAME) \
		| tee build/signoff/$(FIX_SIGNOFF_NAME).log
	! grep -q "^FAIL " build/signoff/$(FIX_SIGNOFF_NAME).log
ifeq ($(FIX_DIR),build/fix)
	! $(PIN) signoff run signoff/acq_engine_fix_moved.toml --only logic --out build/signoff/acq_engine_fix_moved \
		| tee build/signoff/acq_engine_fix_moved.log
	grep -q "^FAIL  frozen " build/signoff/acq_engine_fix_moved.log
endif

# the planted fix on revision B, and the second fix on revision A
.PHONY: metal-eco-b metal-eco-b-signoff metal-eco-2 metal-eco-2-signoff

metal-eco-b:
	@$(MAKE) --no-print-directory metal-eco FIX_REVISION=b

metal-eco-b-signoff:
	@$(MAKE) --no-print-directory metal-eco-signoff FIX_REVISION=b

metal-eco-2:
	@$(MAKE) --no-print-directory metal-eco FIX_CASE=start_in_front_end_reset

metal-eco-2-signoff:
	@$(MAKE) --no-print-directory metal-eco-signoff FIX_CASE=start_in_front_end_reset
