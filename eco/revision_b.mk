# revision B
REVB := build/revb
REVB_ECO_DB := $(REVB)/5_revb.odb
REVB_FINAL := $(REVB)/6_final.odb
REVB_GDS := $(REVB)/6_final.gds
REVB_PARASITICS := $(REVB)/parasitics/6_final
REVB_FUNC_SDC := constraints/func.sdc eco/func_b.sdc
REVB_ENV = REVB_DIR=$(REVB) REVB_START_DB=$(FINAL) REVB_START_PARASITICS=$(FINAL_PARASITICS)

REVB_ECO_INPUTS = $(GDS).hash $(FINAL_PARASITICS)/slow.spef $(FINAL_PARASITICS)/fast.spef eco/revision_b.tcl \
	flow/rc.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/fill.tcl flow/load_rounds.tcl flow/rewired.tcl $(REVB_FUNC_SDC)
REVB_FINAL_INPUTS = $(REVB_ECO_DB).hash eco/finish_b.tcl eco/timing_b.tcl flow/rc.tcl flow/extract.tcl \
	flow/layout_image.py $(REVB_FUNC_SDC) constraints/shift.sdc

.PHONY: revb revb-eco revb-final do-revb-eco do-revb-final

# Revision A must be finished already, since its rebuild takes hours and is not part of this target.
revb: revb-final

revb-eco:
	@test -f $(GDS).hash || { echo "revb: revision A's final stage ($(GDS).hash) is missing; run make final"; exit 1; }
	@if $(call current,$(REVB_ECO_DB),$(REVB_ECO_INPUTS)); then echo "revb-eco: up to date"; \
	else $(MAKE) --no-print-directory do-revb-eco; fi

revb-final: revb-eco
	@if $(call current,$(REVB_GDS),$(REVB_FINAL_INPUTS)); then echo "revb-final: up to date"; \
	else $(MAKE) --no-print-directory do-revb-final; fi

do-revb-eco:
	rm -f $(REVB_ECO_DB).hash
	mkdir -p $(REVB)/logs $(REVB)/reports
	$(REVB_ENV) $(OPENROAD) eco/revision_b.tcl 2>&1 | tee $(REVB)/logs/5_revb.log
	$(call stamp,$(REVB_ECO_DB),$(REVB_ECO_INPUTS))

do-revb-final:
	rm -f $(REVB_GDS).hash
	mkdir -p $(REVB)/logs $(REVB)/reports
	$(REVB_ENV) $(OPENROAD) eco/finish_b.tcl 2>&1 | tee $(REVB)/logs/6_final.log
	rm -f $(REVB)/reports/6_paths_*.txt
	MODE=func MODE_SDC="$(REVB_FUNC_SDC)" $(REVB_ENV) $(OPENROAD) eco/timing_b.tcl 2>&1 | tee $(REVB)/logs/6_timing_func.log
	MODE=shift MODE_SDC=constraints/shift.sdc $(REVB_ENV) $(OPENROAD) eco/timing_b.tcl 2>&1 | tee $(REVB)/logs/6_timing_shift.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(REVB)/klayout.lyt --lef-files $(LEFS) --reference-dir $(REVB) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(PIN) klayout -zz -rd design_name=acq_engine -rd in_def=$(REVB)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(REVB_GDS) \
		-rd tech_file=$(REVB)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REVB)/logs/6_stream.log
	! grep -q "ERROR" $(REVB)/logs/6_stream.log
	$(PIN) $(PYTHON_EXE) flow/layout_image.py $(REVB)/6_final.def $(REVB)/reports/6_final.png $(LEFS)
	$(call stamp,$(REVB_GDS),$(REVB_FINAL_INPUTS))

# own check of the ECO's bounds
REVB_OWN := $(OWN)/revb

.PHONY: check-revb check-revb-fault

START_DB ?= $(FINAL)
CHECK_DB ?= $(REVB_FINAL)

check-revb:
	START_DB=$(START_DB) CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_revision_b.tcl

# The check passes on revision B and fails on a copy of it with one clock buffer moved.
check-revb-fault: check-revb
	rm -rf $(REVB_OWN)/fault
	CHECK_DB=$(REVB_FINAL) FAULT_DIR=$(REVB_OWN)/fault $(OPENROAD) tests/cases/revision_b_clock_buffer_moved.tcl
	! START_DB=$(FINAL) CHECK_DB=$(REVB_OWN)/fault/clock_buffer_moved.odb $(OPENROAD) scripts/check_revision_b.tcl \
		| tee $(REVB_OWN)/fault/check.log
	grep -q "^FAIL  clock_tree .*, [1-9][0-9]* differ" $(REVB_OWN)/fault/check.log

# the project's target report on revision B: skew, SRAM lead, port registers of the pins that stay,
# result pins on the east edge, and both streams at 4.35 ns
.PHONY: check-targets-b check-targets-b-fault

REVB_TARGETS_DB ?= $(REVB_FINAL)

check-targets-b:
	TARGETS_REVISION=b TARGETS_DB=$(REVB_TARGETS_DB) $(OPENROAD) scripts/report_targets.tcl

check-targets-b-fault:
	TARGETS_DB=$(REVB_FINAL) FAULT_DIR=$(REVB_OWN)/fault $(OPENROAD) tests/cases/result_pin_north.tcl
	! TARGETS_REVISION=b TARGETS_DB=$(REVB_OWN)/fault/result_pin_north.odb $(OPENROAD) scripts/report_targets.tcl \
		| tee $(REVB_OWN)/fault/check_targets.log
	grep -q "^FAIL  revision_b_pins  65 of 66" $(REVB_OWN)/fault/check_targets.log

# hand-off views of revision B, under the same names as revision A's in a folder of their own, written
# from its fixed copy
HANDOFF_B := build/handoff_b

.PHONY: handoff-b

handoff-b: fix-b
	@test -s $(HANDOFF_B)/acq_engine.odb || { echo "FAIL  acq_engine.odb missing or empty"; exit 1; }
	@$(call check_handoff,$(HANDOFF_B))

# scan shift through revision B's netlist, into a folder of its own
.PHONY: check-scan-b

SCAN_NETLIST_B ?= $(FIXED_B)/6_final.v

check-scan-b:
	$(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(SCAN_NETLIST_B) --out $(OWN)/scan_b --jobs $(NUM_CORES)

# sign-off of revision B's fixed copy and the own checks that apply to it
# The four-state reset check reads the RTL, which both revisions share, so it runs with revision A's.
# Revision B's bounds against revision A are judged on the two fixed copies, with the fixed copy of
# revision A as the start.
.PHONY: signoff-b signoff-b-bounds

FIXED_OWN_B = START_DB=$(FIXED)/6_final.odb CHECK_DB=$(FIXED_B)/6_final.odb REVB_TARGETS_DB=$(FIXED_B)/6_final.odb \
	SPARES_B_DB=$(FIXED_B)/6_final.odb SPARES_B_USED=$(FIXED_B)/reports/spares_used.txt

signoff-b: fix-b fixed-synth handoff-b
	$(RECORD) signoff/acq_engine_b.toml --record --out build/signoff/acq_engine_b; echo $$? > build/signoff/acq_engine_b.status
	$(MAKE) --no-print-directory -k signoff-b-bounds check-revb check-scan-b check-targets-b check-spares-b \
		check-gate-runs-b $(FIXED_OWN_B)
	test "$$(cat build/signoff/acq_engine_b.status)" = 0

signoff-b-bounds: fix fix-b fixed-synth
	mkdir -p build/signoff
	$(PIN) signoff run signoff/acq_engine_b_bounds.toml --only frozen,size,placement,bench,goals --out build/signoff/acq_engine_b_bounds \
		| tee build/signoff/acq_engine_b_bounds.log
