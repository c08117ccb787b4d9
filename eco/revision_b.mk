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
# result pins on the east edge, and both streams at half the period
.PHONY: check-targets-b check-targets-b-115 check-targets-b-fault

REVB_TARGETS_DB ?= $(REVB_FINAL)

check-targets-b:
	TARGET_PORT_SLACK_NS=$(TARGET_PORT_SLACK_NS) TARGETS_REVISION=b TARGETS_DB=$(REVB_TARGETS_DB) \
		$(OPENROAD) scripts/report_targets.tcl

check-targets-b-115:
	CORE_PERIOD_NS=$(PERIOD_115_NS) TARGET_PORT_SLACK_NS=$(TARGET_PORT_SLACK_115_NS) TARGETS_REVISION=b \
		TARGETS_DB=$(REVB_TARGETS_DB) $(OPENROAD) scripts/report_targets.tcl

check-targets-b-fault:
	TARGETS_DB=$(REVB_FINAL) FAULT_DIR=$(REVB_OWN)/fault $(OPENROAD) tests/cases/result_pin_north.tcl
	! TARGET_PORT_SLACK_NS=$(TARGET_PORT_SLACK_NS) TARGETS_REVISION=b TARGETS_DB=$(REVB_OWN)/fault/result_pin_north.odb \
		$(OPENROAD) scripts/report_targets.tcl \
		| tee $(REVB_OWN)/fault/check_targets.log
	grep -q "^FAIL  revision_b_pins  65 of 66" $(REVB_OWN)/fault/check_targets.log

# hand-off views of revision B, under the same names as revision A's in a folder of their own
HANDOFF_B := build/handoff_b
REVB_ABSTRACT_INPUTS = $(REVB_GDS).hash eco/handoff_b.tcl flow/view_note.tcl
REVB_MODEL_INPUTS = $(REVB_GDS).hash $(REVB_PARASITICS)/$(1).spef $(REVB_FUNC_SDC) $(SDC_HELPERS) $(SETTINGS) \
	$(call corner_libs,$(2)) eco/handoff_b.tcl flow/view_note.tcl
REVB_MODE_INPUTS = $(REVB_GDS).hash $(REVB_PARASITICS)/slow.spef $(REVB_PARASITICS)/fast.spef $(1) $(2) $(SDC_HELPERS) \
	$(SETTINGS) $(call corner_libs,SLOW) $(call corner_libs,FAST) eco/handoff_b.tcl flow/view_note.tcl
copy_view_b = $(call refresh,$(HANDOFF_B)/$(1),$(2),cp $(2) $(HANDOFF_B)/$(1))
handoff_b_session = VIEW=$(1) MODE_SDC="$(2)" HANDOFF_DIR=$(HANDOFF_B) $(REVB_ENV) $(OPENROAD) eco/handoff_b.tcl \
	2>&1 | tee $(HANDOFF_B)/logs/$(1).log
revb_mode_sdc = $(if $(filter shift,$(1)),constraints/shift.sdc,$(REVB_FUNC_SDC))
# $(call grade_session_b,NAME,CONFIG,MODE) writes NAME_MODE.sdc at the period that CONFIG gives
grade_session_b = CORE_PERIOD_NS=$$($(PYTHON_EXE) scripts/grade_period.py $(2)) SDC_NAME=$(1)_$(3) \
	VIEW=$(3) MODE_SDC="$(call revb_mode_sdc,$(3))" HANDOFF_DIR=$(HANDOFF_B) $(REVB_ENV) $(OPENROAD) eco/handoff_b.tcl \
	2>&1 | tee $(HANDOFF_B)/logs/$(1)_$(3).log
grade_views_b = $(foreach grade,$(GRADES),$(foreach mode,func shift,\
	$(call refresh,$(HANDOFF_B)/$(firstword $(subst =, ,$(grade)))_$(mode).sdc,\
		$(call REVB_MODE_INPUTS,$(call revb_mode_sdc,$(mode)),$(lastword $(subst =, ,$(grade)))),\
		$(call grade_session_b,$(firstword $(subst =, ,$(grade))),$(lastword $(subst =, ,$(grade))),$(mode))) &&))

.PHONY: handoff-b do-handoff-b

handoff-b: revb
	@$(MAKE) --no-print-directory do-handoff-b

do-handoff-b:
	mkdir -p $(HANDOFF_B)/logs
	@$(call copy_view_b,acq_engine.gds,$(REVB_GDS))
	@$(call copy_view_b,acq_engine.odb,$(REVB_FINAL))
	@$(call copy_view_b,acq_engine.v,$(REVB)/6_final.v)
	@$(call copy_view_b,acq_engine.def,$(REVB)/6_final.def)
	@$(call copy_view_b,acq_engine_slow.spef,$(REVB_PARASITICS)/slow.spef)
	@$(call copy_view_b,acq_engine_fast.spef,$(REVB_PARASITICS)/fast.spef)
	@$(call refresh,$(HANDOFF_B)/acq_engine.lef,$(REVB_ABSTRACT_INPUTS),$(call handoff_b_session,abstract,))
	@$(call refresh,$(HANDOFF_B)/acq_engine_slow.lib,$(call REVB_MODEL_INPUTS,slow,SLOW),\
		$(call handoff_b_session,slow,$(REVB_FUNC_SDC)),period=$(CORE_PERIOD_NS))
	@$(call refresh,$(HANDOFF_B)/acq_engine_fast.lib,$(call REVB_MODEL_INPUTS,fast,FAST),\
		$(call handoff_b_session,fast,$(REVB_FUNC_SDC)),period=$(CORE_PERIOD_NS))
	@$(grade_views_b) true
	@$(call refresh,$(HANDOFF_B)/acq_engine_scan_chains.txt,$(REVB_GDS).hash scripts/scan_shift.py,\
		$(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(REVB)/6_final.v --out $(HANDOFF_B)/scan \
		--list $(HANDOFF_B)/acq_engine_scan_chains.txt --list-only)
	@$(call check_handoff,$(HANDOFF_B))

# scan shift through revision B's netlist, into a folder of its own
.PHONY: check-scan-b

SCAN_NETLIST_B ?= $(REVB)/6_final.v

check-scan-b:
	$(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(SCAN_NETLIST_B) --out $(OWN)/scan_b --jobs $(NUM_CORES)

# sign-off of revision B in both grades, side by side, and the own checks that apply to it
# The four-state reset check reads the RTL, which both revisions share, so it runs with revision A's.
.PHONY: signoff-b signoff-b-115 signoff-b-125 signoff-b-bounds

signoff-b: revb handoff-b designs
	$(MAKE) --no-print-directory -j2 -k signoff-b-115 signoff-b-125
	$(MAKE) --no-print-directory -k check-grade-targets-acq_engine_b check-grade-targets-acq_engine_125_b \
		signoff-b-bounds check-revb check-scan-b check-targets-b check-targets-b-115 check-spares-b check-gate-runs-b
	test "$$(cat build/signoff/acq_engine_b.status)" = 0
	test "$$(cat build/signoff/acq_engine_125_b.status)" = 0

signoff-b-115:
	$(call signoff_record,acq_engine_b,$(SIGNOFF_CPUS_B115))

signoff-b-125:
	$(call signoff_record,acq_engine_125_b,$(SIGNOFF_CPUS_B125))

signoff-b-bounds: designs
	mkdir -p build/signoff
	$(PIN) env -u CORE_PERIOD_NS signoff run signoff/acq_engine_b_bounds.toml --only frozen,size,placement,bench,goals --out build/signoff/acq_engine_b_bounds \
		| tee build/signoff/acq_engine_b_bounds.log
