# metal-only fixes
# A fix found after the base layers are frozen is made in metal from the spare cells of a revision's final
# database by flow/metal_eco.tcl, from a netlist patch. Release 1.3's fix stays in eco/metal_fix as the
# record of that release, and rtl/ carries it. The stage is qualified on each new base with the planted
# fix of tests/cases/planted_fix, outside make signoff: its RTL patch is applied to a copy of rtl/, which
# is synthesized for sign-off's logic checks, and its netlist patch is made in metal on both revisions.
PLANT_CASE := tests/cases/planted_fix
PLANTED := build/planted
PLANTED_B := build/planted_b
PLANTED_MOVED := build/planted_moved

# one revision's fix, chosen by FIX_REVISION and FIX_DIR
FIX_PATCH ?= $(PLANT_CASE)/netlist.patch
FIX_DIR ?= $(PLANTED)
FIX_REVISION ?= a
FIX_B = $(filter b,$(FIX_REVISION))
FIX_START = $(if $(FIX_B),$(REVB_FINAL),$(FINAL))
FIX_START_STAMP = $(if $(FIX_B),$(REVB_GDS).hash,$(GDS).hash)
FIX_HANDOFF = $(FIX_DIR)/handoff
FIX_PARASITICS = $(FIX_DIR)/parasitics/6_final
FIX_OPENROAD = $(PIN) env PROJECT_ROOT=$(CURDIR) FLOW_DIR=$(FIX_DIR) FLOW_SETTINGS=$(SETTINGS) NUM_CORES=$(NUM_CORES) \
	FIX_START=$(FIX_START) FIX_PATCH=$(FIX_PATCH) FIX_DIR=$(FIX_DIR) openroad -threads $(NUM_CORES) -no_init -exit

# The fixed copy's views are written as its revision writes its own, each grade's SDC at that grade's
# period, into the copy's own folder.
FIX_HANDOFF_SCRIPT = $(if $(FIX_B),eco/handoff_b.tcl,flow/handoff.tcl)
FIX_FUNC_SDC = $(if $(FIX_B),constraints/func.sdc eco/func_b.sdc,constraints/func.sdc)
fix_view_sdc = $(if $(filter shift,$(1)),constraints/shift.sdc,$(if $(filter-out abstract,$(1)),$(FIX_FUNC_SDC)))
fix_session = VIEW=$(1) HANDOFF_DIR=$(FIX_HANDOFF) $(if $(FIX_B),MODE_SDC="$(call fix_view_sdc,$(1))" REVB_DIR=$(FIX_DIR)) \
	$(FIX_OPENROAD) $(FIX_HANDOFF_SCRIPT) 2>&1 | tee $(FIX_HANDOFF)/logs/$(2).log
fix_grade_views = $(foreach grade,$(GRADES),$(foreach mode,func shift,\
	CORE_PERIOD_NS=$$($(PYTHON_EXE) scripts/grade_period.py $(lastword $(subst =, ,$(grade)))) \
	SDC_NAME=$(firstword $(subst =, ,$(grade)))_$(mode) \
	$(call fix_session,$(mode),$(firstword $(subst =, ,$(grade)))_$(mode)) || exit 1;))

FIX_INPUTS = $(FIX_START_STAMP) $(FIX_PATCH) $(SETTINGS) flow/metal_eco.tcl flow/rc.tcl flow/extract.tcl \
	$(FIX_HANDOFF_SCRIPT) flow/view_note.tcl scripts/report_fix_paths.tcl scripts/scan_shift.py $(FIX_FUNC_SDC) \
	constraints/shift.sdc $(foreach grade,$(GRADES),$(lastword $(subst =, ,$(grade))))

.PHONY: qualify-fix qualify-fix-a qualify-fix-b planted planted-b metal-eco do-metal-eco

# The base is never built here: each revision's final database must be finished already.
qualify-fix:
	$(MAKE) --no-print-directory -k qualify-fix-a qualify-fix-b
	$(MAKE) --no-print-directory check-layers

qualify-fix-a: planted-synth
	$(MAKE) --no-print-directory planted
	$(MAKE) --no-print-directory -k planted-signoff planted-moved-signoff planted-checks

qualify-fix-b: planted-synth
	$(MAKE) --no-print-directory planted-b
	$(MAKE) --no-print-directory -k planted-b-signoff planted-b-checks

planted:
	@$(MAKE) --no-print-directory metal-eco FIX_REVISION=a FIX_DIR=$(PLANTED)

planted-b:
	@$(MAKE) --no-print-directory metal-eco FIX_REVISION=b FIX_DIR=$(PLANTED_B)

metal-eco:
	@test -f $(FIX_START_STAMP) || { echo "metal-eco: $(FIX_START) is not a finished database; run make final or make revb"; exit 1; }
	@if $(call current,$(FIX_DIR)/6_final.gds,$(FIX_INPUTS),period=$(CORE_PERIOD_NS)); then echo "metal-eco: $(FIX_DIR) up to date"; \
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
	$(foreach view,abstract slow fast,$(call fix_session,$(view),$(view)) || exit 1;)
	$(fix_grade_views)
	cp $(FIX_DIR)/reports/scan_chains.txt $(FIX_HANDOFF)/acq_engine_scan_chains.txt
	@$(call check_handoff,$(FIX_HANDOFF))
	@status=$(FIX_DIR)/reports/metal_eco_status.txt; \
	if grep -qx "router markers 0" $$status && grep -qx "antenna violations 0" $$status && \
		grep -qx "nets not checked 0" $$status && grep -qx "wires beyond the base extent 0" $$status; then \
		echo "metal-eco: routed clean"; \
	else echo "metal-eco: $$(paste -sd, $$status 2>/dev/null || echo 'no status written')"; exit 1; fi
	$(call stamp,$(FIX_DIR)/6_final.gds,$(FIX_INPUTS),period=$(CORE_PERIOD_NS))

# the planted fix's RTL, a patched copy of rtl/, and its netlist for sign-off's logic checks
# The copy's design description, one for each configuration that judges a planted copy, names the copy's
# files. Yosys names each cell's source by a path from the ORFS folder, which the netlist gives from the
# checkout.
PLANT_SOURCE := build/planted_source
PLANT_SYNTH := build/planted_synth
PLANT_NETLIST := $(PLANT_SYNTH)/1_synth.v
PLANT_CONFIGS := acq_engine_planted acq_engine_planted_b acq_engine_fix_moved
PLANT_DESIGN := build/design/acq_engine_planted.json
PLANT_ORFS_WORK = $(abspath $(PLANT_SYNTH)/orfs)
PLANT_ORFS_RESULTS = $(PLANT_ORFS_WORK)/results/ihp-sg13g2/acq_engine/base
PLANT_PREFIX = $(shell $(PYTHON_EXE) -c 'import os, sys; print(os.path.relpath(os.path.realpath(sys.argv[1]), sys.argv[2]))' $(PLANT_SOURCE) $(FLOW_HOME))
PLANT_SYNTH_INPUTS = $(PLANT_DESIGN) $(addprefix $(PLANT_SOURCE)/,$(RTL_FILES)) flow/config.mk $(SRAM_VIEWS)

PLANT_RTL_INPUTS = $(RTL_FILES) $(PLANT_CASE)/rtl.patch design.json scripts/grade_design.py \
	$(foreach config,$(PLANT_CONFIGS),signoff/$(config).toml)

.PHONY: planted-rtl do-planted-rtl planted-synth do-planted-synth

# Sign-off runs read the copy while they last, so it is written again only when its inputs change.
planted-rtl:
	@if $(call current,$(PLANT_SOURCE)/patch.log,$(PLANT_RTL_INPUTS)); then echo "planted-rtl: up to date"; \
	else $(MAKE) --no-print-directory do-planted-rtl; fi

do-planted-rtl:
	rm -rf $(PLANT_SOURCE)
	mkdir -p $(PLANT_SOURCE)/rtl
	cp $(RTL_FILES) $(PLANT_SOURCE)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(PLANT_SOURCE) < $(PLANT_CASE)/rtl.patch | tee $(PLANT_SOURCE)/patch.log
	! grep -q "offset\|fuzz" $(PLANT_SOURCE)/patch.log
	for config in $(PLANT_CONFIGS); do \
		$(PYTHON_EXE) scripts/grade_design.py signoff/$$config.toml || exit 1; \
		$(PYTHON_EXE) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
			design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
			json.dump(design, open(sys.argv[1], "w"), indent=2)' build/design/$$config.json $(PLANT_SOURCE) || exit 1; \
	done
	$(call stamp,$(PLANT_SOURCE)/patch.log,$(PLANT_RTL_INPUTS))

planted-synth: planted-rtl
	@if $(call current,$(PLANT_NETLIST),$(PLANT_SYNTH_INPUTS),TAPS=$(TAPS) period=$(CORE_PERIOD_NS)); then echo "planted-synth: up to date"; \
	else $(MAKE) --no-print-directory do-planted-synth; fi

do-planted-synth:
	rm -f $(PLANT_NETLIST).hash
	rm -rf $(PLANT_ORFS_RESULTS) $(PLANT_ORFS_WORK)/logs $(PLANT_ORFS_WORK)/reports
	mkdir -p $(PLANT_SYNTH)/reports
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(PLANT_ORFS_WORK) NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) DESIGN_JSON=$(abspath $(PLANT_DESIGN)) synth
	sed -e 's#"$(PLANT_PREFIX)/#"$(PLANT_SOURCE)/#g' -e 's#|$(PLANT_PREFIX)/#|$(PLANT_SOURCE)/#g' \
		-e 's#"$(SOURCE_PREFIX)/#"#g' -e 's#|$(SOURCE_PREFIX)/#|#g' $(PLANT_ORFS_RESULTS)/1_2_yosys.v > $(PLANT_NETLIST)
	! grep -n -m3 -F -e '$(PLANT_PREFIX)/' -e '$(SOURCE_PREFIX)/' -e '$(CURDIR)' $(PLANT_NETLIST)
	cp $(PLANT_ORFS_WORK)/reports/ihp-sg13g2/acq_engine/base/synth_stat.txt $(PLANT_SYNTH)/reports/synth_stat.txt
	$(call stamp,$(PLANT_NETLIST),$(PLANT_SYNTH_INPUTS),TAPS=$(TAPS) period=$(CORE_PERIOD_NS))

# sign-off of each planted copy, and the copy of revision A with one of its spare cells moved by a site,
# which frozen must refuse
PLANT_CHECKS := logic,timing,layout,decks

.PHONY: planted-signoff planted-b-signoff planted-moved planted-moved-signoff

planted-signoff: planted-rtl
	mkdir -p build/signoff
	$(PIN) env -u CORE_PERIOD_NS signoff run signoff/acq_engine_planted.toml --only $(PLANT_CHECKS) --out build/signoff/acq_engine_planted \
		| tee build/signoff/acq_engine_planted.log

planted-b-signoff: planted-rtl
	mkdir -p build/signoff
	$(PIN) env -u CORE_PERIOD_NS signoff run signoff/acq_engine_planted_b.toml --only $(PLANT_CHECKS) --out build/signoff/acq_engine_planted_b \
		| tee build/signoff/acq_engine_planted_b.log

planted-moved:
	@test -f $(PLANTED)/6_final.gds.hash || { echo "planted-moved: $(PLANTED) is not finished; run make planted"; exit 1; }
	rm -rf $(PLANTED_MOVED)
	mkdir -p $(PLANTED_MOVED)
	FIX_DB=$(PLANTED)/6_final.odb FIX_USED=$(PLANTED)/reports/spares_used.txt FAULT_DIR=$(PLANTED_MOVED) \
		$(OPENROAD) tests/cases/spare_moved.tcl 2>&1 | tee $(PLANTED_MOVED)/spare_moved.log
	test -s $(PLANTED_MOVED)/6_final.odb

planted-moved-signoff: planted-moved planted-rtl
	mkdir -p build/signoff
	! $(PIN) env -u CORE_PERIOD_NS signoff run signoff/acq_engine_fix_moved.toml --only frozen --out build/signoff/acq_engine_fix_moved \
		| tee build/signoff/acq_engine_fix_moved.log
	grep -q "^FAIL  frozen " build/signoff/acq_engine_fix_moved.log

# each planted copy's scan chains and its spares, the used ones against the stage's list
.PHONY: planted-checks planted-b-checks

planted-checks:
	$(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(PLANTED)/6_final.v --out $(OWN)/planted/scan --jobs $(NUM_CORES)
	$(MAKE) --no-print-directory check-spares SPARES_DB=$(PLANTED)/6_final.odb \
		SPARES_USED=$(PLANTED)/reports/spares_used.txt SPARES=$(OWN_FLOW)/spares_planted

planted-b-checks:
	$(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(PLANTED_B)/6_final.v --out $(OWN)/planted_b/scan --jobs $(NUM_CORES)
	$(MAKE) --no-print-directory check-spares SPARES_DB=$(PLANTED_B)/6_final.odb \
		SPARES_USED=$(PLANTED_B)/reports/spares_used.txt SPARES=$(OWN_FLOW)/spares_planted_b

# the layers whose shapes the fix changed, from the GDS of each revision's base and planted copy
.PHONY: check-layers check-layers-fault

check-layers:
	mkdir -p $(OWN)
	$(PIN) $(PYTHON_EXE) scripts/gds_layers.py $(GDS) $(PLANTED)/6_final.gds | tee $(OWN)/layers_a.txt
	$(PIN) $(PYTHON_EXE) scripts/gds_layers.py $(REVB_GDS) $(PLANTED_B)/6_final.gds | tee $(OWN)/layers_b.txt

# Revision B adds cells and moves others against revision A, so its base against revision A's must fail.
check-layers-fault:
	mkdir -p $(OWN)
	! $(PIN) $(PYTHON_EXE) scripts/gds_layers.py $(GDS) $(REVB_GDS) | tee $(OWN)/layers_fault.txt
	grep -q "^FAIL  placements" $(OWN)/layers_fault.txt
