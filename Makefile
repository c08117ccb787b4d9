SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# machine
NUM_CORES ?= 8
CPUS ?= 7-14
PIN := taskset -c $(CPUS)
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow

# design
TAPS ?= 24
# The layout is closed at the 125 MHz grade, whose configuration gives the core period; the 115 MHz grade
# is the same layout timed at its own period. Every stage and sign-off SDC reads it from the environment.
CLOSING_GRADE ?= signoff/acq_engine_125.toml
CORE_PERIOD_NS := $(shell $(PYTHON_EXE) scripts/grade_period.py $(CLOSING_GRADE))
ifeq ($(CORE_PERIOD_NS),)
$(error no core period in $(CLOSING_GRADE))
endif
export CORE_PERIOD_NS
DESIGN_JSON ?= design.json
RTL_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# content hashes
# A stage is redone only when the hash of its inputs differs from the one stored beside its result.
digest = { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64
current = test -f $(1) -a "$$(cat $(1).hash 2>/dev/null)" = "$$($(call digest,$(2),$(3)))"
stamp = $(call digest,$(2),$(3)) > $(1).hash

# flow through placement
# Clock tree and routing stages follow the same pattern: a result, its inputs and a do- target.
FLOW := build/flow
ORFS_WORK := $(abspath $(FLOW)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/acq_engine/base
SETTINGS := $(FLOW)/settings.tcl
ORFS = $(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) DESIGN_JSON=$(abspath $(DESIGN_JSON))
OPENROAD = $(PIN) env PROJECT_ROOT=$(CURDIR) FLOW_DIR=$(FLOW) FLOW_SETTINGS=$(SETTINGS) NUM_CORES=$(NUM_CORES) \
	openroad -threads $(NUM_CORES) -no_init -exit

NETLIST := $(FLOW)/1_synth.v
FLOORPLAN := $(FLOW)/2_floorplan.odb
PLACED := $(FLOW)/3_place.odb

SRAM_VIEWS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/l*/RM_IHPSG13_*P_512x32_c2_bm_bist*)
# Yosys names each cell's source as a path from the ORFS folder, where it runs, to the checkout. The
# netlist keeps the path from the checkout only, so that it is the same in every folder.
SOURCE_PREFIX = $(shell $(PYTHON_EXE) -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' $(CURDIR) $(FLOW_HOME))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk $(SRAM_VIEWS)
FLOORPLAN_INPUTS = $(NETLIST).hash flow/config.mk flow/floorplan.tcl constraints/func.sdc
PLACE_INPUTS = $(FLOORPLAN).hash flow/config.mk flow/place.tcl flow/spare_cells.tcl flow/layout_image.py constraints/func.sdc

.PHONY: synth floorplan place do-synth do-floorplan do-place

synth:
	@if $(call current,$(NETLIST),$(SYNTH_INPUTS),TAPS=$(TAPS) period=$(CORE_PERIOD_NS)); then echo "synth: up to date"; \
	else $(MAKE) --no-print-directory do-synth; fi

do-synth:
	rm -f $(NETLIST).hash
	mkdir -p $(FLOW)/logs $(FLOW)/reports
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports
	$(ORFS) synth
	sed -e 's#"$(SOURCE_PREFIX)/#"#g' -e 's#|$(SOURCE_PREFIX)/#|#g' $(ORFS_RESULTS)/1_2_yosys.v > $(NETLIST)
	! grep -n -m3 -F -e '$(SOURCE_PREFIX)/' -e '$(CURDIR)' $(NETLIST)
	cp $(ORFS_WORK)/reports/ihp-sg13g2/acq_engine/base/synth_stat.txt $(FLOW)/reports/synth_stat.txt
	$(call stamp,$(NETLIST),$(SYNTH_INPUTS),TAPS=$(TAPS) period=$(CORE_PERIOD_NS))

floorplan: synth
	@if $(call current,$(FLOORPLAN),$(FLOORPLAN_INPUTS)); then echo "floorplan: up to date"; \
	else $(MAKE) --no-print-directory do-floorplan; fi

# the flow settings that the Tcl stages read, as ORFS resolves them
FLOW_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR \
	DIE_AREA CORE_UTILIZATION MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN REMOVE_ABC_BUFFERS DONT_USE_CELLS \
	CTS_CLUSTER_SIZE CTS_BUF_DISTANCE HOLD_SLACK_MARGIN
WRITE_SETTINGS = $(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) | sed -n 's/^\([A-Z_]*\): \(.*\)/set env(\1) {\2}/p' > $(SETTINGS)

do-floorplan:
	rm -f $(FLOORPLAN).hash
	$(WRITE_SETTINGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW)/logs/2_floorplan.log
	$(call stamp,$(FLOORPLAN),$(FLOORPLAN_INPUTS))

place: floorplan
	@if $(call current,$(PLACED),$(PLACE_INPUTS)); then echo "place: up to date"; \
	else $(MAKE) --no-print-directory do-place; fi

LEFS = $(shell sed -n 's/^set env(\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}/\2/p' $(SETTINGS))

do-place:
	rm -f $(PLACED).hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW)/logs/3_place.log
	$(PIN) $(PYTHON_EXE) flow/layout_image.py $(FLOW)/3_place.def $(FLOW)/reports/3_place.png $(LEFS)
	$(call stamp,$(PLACED),$(PLACE_INPUTS))

# clock tree, routing and streaming
CTS_DB := $(FLOW)/4_cts.odb
GLOBAL_ROUTED := $(FLOW)/5_grt.odb
ROUTED := $(FLOW)/5_route.odb
REPAIRED := $(FLOW)/5_repair.odb
ECO_DB := $(FLOW)/5_eco.odb
FINAL := $(FLOW)/6_final.odb
GDS := $(FLOW)/6_final.gds
CTS_INPUTS = $(PLACED).hash flow/config.mk flow/cts.tcl flow/revision_b_sizing.tcl flow/clock_tree.tcl flow/scan_order.tcl \
	flow/hold_margins.tcl flow/rc.tcl constraints/func.sdc
GLOBAL_ROUTE_INPUTS = $(CTS_DB).hash flow/config.mk flow/global_route.tcl flow/fill.tcl flow/hold_margins.tcl flow/rc.tcl constraints/func.sdc
ROUTE_INPUTS = $(GLOBAL_ROUTED).hash flow/route.tcl flow/antenna_rounds.tcl flow/fill.tcl flow/rc.tcl
REPAIR_INPUTS = $(ROUTED).hash flow/repair.tcl flow/antenna_rounds.tcl flow/fill.tcl flow/load_rounds.tcl flow/rewired.tcl flow/rc.tcl flow/extract.tcl constraints/func.sdc
ECO_INPUTS = $(REPAIRED).hash flow/eco.tcl flow/clear_margin.tcl flow/antenna_rounds.tcl flow/fill.tcl flow/load_rounds.tcl flow/rewired.tcl flow/rc.tcl flow/extract.tcl constraints/func.sdc
FINAL_INPUTS = $(ECO_DB).hash flow/finish.tcl flow/timing.tcl flow/rc.tcl flow/extract.tcl flow/layout_image.py constraints/func.sdc constraints/shift.sdc

.PHONY: cts grt route repair eco final do-cts do-grt do-route do-repair do-eco do-final

cts: place
	@if $(call current,$(CTS_DB),$(CTS_INPUTS)); then echo "cts: up to date"; \
	else $(MAKE) --no-print-directory do-cts; fi

do-cts:
	rm -f $(CTS_DB).hash
	$(WRITE_SETTINGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW)/logs/4_cts.log
	$(call stamp,$(CTS_DB),$(CTS_INPUTS))

grt: cts
	@if $(call current,$(GLOBAL_ROUTED),$(GLOBAL_ROUTE_INPUTS)); then echo "grt: up to date"; \
	else $(MAKE) --no-print-directory do-grt; fi

do-grt:
	rm -f $(GLOBAL_ROUTED).hash
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW)/logs/5_grt.log
	sed -n '/Final congestion report/,/^Total/p' $(FLOW)/logs/5_grt.log > $(FLOW)/reports/5_overflow.txt
	$(call stamp,$(GLOBAL_ROUTED),$(GLOBAL_ROUTE_INPUTS))

route: grt
	@if $(call current,$(ROUTED),$(ROUTE_INPUTS)); then echo "route: up to date"; \
	else $(MAKE) --no-print-directory do-route; fi

do-route:
	rm -f $(ROUTED).hash
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW)/logs/5_route.log
	$(call stamp,$(ROUTED),$(ROUTE_INPUTS))

repair: route
	@if $(call current,$(REPAIRED),$(REPAIR_INPUTS)); then echo "repair: up to date"; \
	else $(MAKE) --no-print-directory do-repair; fi

# hold and sizing repair on extracted wires, then the route again
do-repair:
	rm -f $(REPAIRED).hash
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW)/logs/5_repair.log
	$(call stamp,$(REPAIRED),$(REPAIR_INPUTS))

eco: repair
	@if $(call current,$(ECO_DB),$(ECO_INPUTS)); then echo "eco: up to date"; \
	else $(MAKE) --no-print-directory do-eco; fi

# the last slew, load, fan-out and timing misses on extracted wires, with only the touched nets routed again
do-eco:
	rm -f $(ECO_DB).hash
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/5_eco.log
	$(call stamp,$(ECO_DB),$(ECO_INPUTS))

final: eco
	@if $(call current,$(GDS),$(FINAL_INPUTS)); then echo "final: up to date"; \
	else $(MAKE) --no-print-directory do-final; fi

# The platform's .lyt finds its LEFs relative to the DEF's folder, so a run-time copy is written beside
# the DEF. Streamed with the wrong one, the GDS loses its vias with only a warning.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

do-final:
	rm -f $(GDS).hash
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW)/logs/6_final.log
	rm -f $(FLOW)/reports/6_paths_*.txt
	for mode in func shift; do MODE=$$mode $(OPENROAD) flow/timing.tcl 2>&1 | tee $(FLOW)/logs/6_timing_$$mode.log; done
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(FLOW)/klayout.lyt --lef-files $(LEFS) --reference-dir $(FLOW) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(PIN) klayout -zz -rd design_name=acq_engine -rd in_def=$(FLOW)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(GDS) \
		-rd tech_file=$(FLOW)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW)/logs/6_stream.log
	! grep -q "ERROR" $(FLOW)/logs/6_stream.log
	$(PIN) $(PYTHON_EXE) flow/layout_image.py $(FLOW)/6_final.def $(FLOW)/reports/6_final.png $(LEFS)
	$(call stamp,$(GDS),$(FINAL_INPUTS))

# the repair stage's path for a routed design that misses, on a copy of the routed database with a
# setup miss planted
REPAIR_CASE := $(FLOW)/repair_case

.PHONY: check-repair-case

check-repair-case: route
	rm -rf $(REPAIR_CASE)
	mkdir -p $(REPAIR_CASE)/reports
	CASE_DIR=$(REPAIR_CASE) $(OPENROAD) tests/cases/repair_miss.tcl 2>&1 | tee $(REPAIR_CASE)/planted.log
	$(PIN) env PROJECT_ROOT=$(CURDIR) FLOW_DIR=$(REPAIR_CASE) FLOW_SETTINGS=$(SETTINGS) NUM_CORES=$(NUM_CORES) \
		openroad -threads $(NUM_CORES) -no_init -exit flow/repair.tcl 2>&1 | tee $(REPAIR_CASE)/repair.log
	$(PYTHON_EXE) scripts/check_repair_case.py $(REPAIR_CASE)/reports/5_repair_summary.txt $(HOLD_MARGIN)

# The summary of a repair that left a setup miss must fail the check.
.PHONY: check-repair-case-fault

check-repair-case-fault:
	mkdir -p $(FLOW)
	! $(PYTHON_EXE) scripts/check_repair_case.py tests/cases/repair_summary_missed.txt 0.05 | tee $(FLOW)/repair_case_fault.log
	grep -q "^FAIL  setup_after  setup wns -0.020 ns" $(FLOW)/repair_case_fault.log

HOLD_MARGIN = $(shell sed -n 's/^set env(HOLD_SLACK_MARGIN) {\(.*\)}/\1/p' $(SETTINGS))

# The IR-drop check's feed points follow the floorplan's TopMetal1 straps.
.PHONY: power-sources
power-sources: floorplan
	SOURCES_DB=$(FLOORPLAN) $(OPENROAD) scripts/power_sources.tcl

# sign-off

.PHONY: signoff signoff-a signoff-a-115 signoff-a-125 designs

# Revision B is built from revision A's final database. The two grades of a revision are signed off side
# by side on cores of their own, revision A's before revision B's: four runs at once ran out of memory
# (48 GB) beside other work. Each writes its figures into runs/signoff.csv (--record), which sign-off
# rewrites under a lock of its own. A run's exit status is kept in a file, so that the own checks run after
# a failed sign-off too and the verdict is read after them.
SIGNOFF_CPUS_A115 ?= 0-6
SIGNOFF_CPUS_A125 ?= 7-14
SIGNOFF_CPUS_B115 ?= 0-6
SIGNOFF_CPUS_B125 ?= 7-14
# The exported period is taken out of sign-off's environment, so that each run's SDC reads its configuration's.
signoff_record = mkdir -p build/signoff && taskset -c $(2) env -u CORE_PERIOD_NS signoff run signoff/$(1).toml --record \
	--out build/signoff/$(1); \
	echo $$? > build/signoff/$(1).status

signoff: final revb
	$(MAKE) --no-print-directory -k signoff-a; status=$$?; \
	$(MAKE) --no-print-directory -k signoff-b && test $$status -eq 0

# the design description of each configuration, at its grade's period
designs:
	for config in acq_engine acq_engine_125 acq_engine_b acq_engine_125_b acq_engine_b_bounds; do \
		$(PYTHON_EXE) scripts/grade_design.py signoff/$$config.toml || exit 1; \
	done

signoff-a: handoff designs
	$(MAKE) --no-print-directory -j2 -k signoff-a-115 signoff-a-125
	$(MAKE) --no-print-directory -k check-grade-targets-acq_engine check-grade-targets-acq_engine_125 \
		check-grade-targets-fault check-scan check-reset-x check-targets check-targets-115 check-spares \
		check-gate-runs check-gate-runs-fault
	test "$$(cat build/signoff/acq_engine.status)" = 0
	test "$$(cat build/signoff/acq_engine_125.status)" = 0

signoff-a-115:
	$(call signoff_record,acq_engine,$(SIGNOFF_CPUS_A115))

signoff-a-125:
	$(call signoff_record,acq_engine_125,$(SIGNOFF_CPUS_A125))

# checks

.PHONY: check-floorplan check-floorplan-fault

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: place
	$(OPENROAD) tests/cases/pin_on_wrong_edge.tcl
	! CHECK_DB=$(FLOW)/fault/pin_on_wrong_edge.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW)/fault/check.log
	grep -q "^FAIL  ports_command" $(FLOW)/fault/check.log

.PHONY: check-placed

check-placed: place
	$(OPENROAD) scripts/check_placed.tcl

.PHONY: check-placed-fault

check-placed-fault: place
	$(OPENROAD) tests/cases/supply_unconnected.tcl
	! CHECK_DB=$(FLOW)/fault/supply_unconnected.odb $(OPENROAD) scripts/check_placed.tcl | tee $(FLOW)/fault/check_placed.log
	grep -q "^FAIL  supply_pins" $(FLOW)/fault/check_placed.log

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks run on cores 0 to 6 beside the flow, which keeps cores 7 to 14.
CI := build/ci
CI_CPUS ?= 0-6
CI_CHECKS := function function-125 floorplan floorplan-fault placed placed-fault spares spares-fault repair-case-fault views-fault \
	views-obstruction-fault grade-targets-fault mutant-proofs mutant-proofs-fault early early-125

.PHONY: ci ci-function ci-flow

ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	$(MAKE) --no-print-directory designs
	$(MAKE) --no-print-directory -j2 -k ci-function ci-flow; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
		if [ -f $(CI)/$$check.pass ]; then passed=$$((passed + 1)); echo "ci: $$check passed"; \
		else failed=$$((failed + 1)); echo "ci: $$check FAILED, see $(CI)/$$check.log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: designs
	taskset -c $(CI_CPUS) env -u CORE_PERIOD_NS signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants \
		--out $(CI)/function > $(CI)/function.log 2>&1 && touch $(CI)/function.pass; \
	tail -n 12 $(CI)/function.log
	taskset -c $(CI_CPUS) env -u CORE_PERIOD_NS signoff run signoff/acq_engine_125.toml --only design,bench \
		--out $(CI)/function_125 > $(CI)/function-125.log 2>&1 && touch $(CI)/function-125.pass; \
	tail -n 4 $(CI)/function-125.log

ci-flow:
	$(MAKE) --no-print-directory check-floorplan > $(CI)/floorplan.log 2>&1 && touch $(CI)/floorplan.pass; \
	tail -n 3 $(CI)/floorplan.log
	$(MAKE) --no-print-directory check-floorplan-fault > $(CI)/floorplan-fault.log 2>&1 && touch $(CI)/floorplan-fault.pass; \
	tail -n 3 $(CI)/floorplan-fault.log
	$(MAKE) --no-print-directory check-placed > $(CI)/placed.log 2>&1 && touch $(CI)/placed.pass; \
	tail -n 3 $(CI)/placed.log
	$(MAKE) --no-print-directory check-placed-fault > $(CI)/placed-fault.log 2>&1 && touch $(CI)/placed-fault.pass; \
	tail -n 3 $(CI)/placed-fault.log
	$(MAKE) --no-print-directory check-spares SPARES_DB=$(PLACED) > $(CI)/spares.log 2>&1 && touch $(CI)/spares.pass; \
	tail -n 3 $(CI)/spares.log
	$(MAKE) --no-print-directory check-spares-fault SPARES_DB=$(PLACED) > $(CI)/spares-fault.log 2>&1 \
		&& touch $(CI)/spares-fault.pass; tail -n 2 $(CI)/spares-fault.log
	$(MAKE) --no-print-directory check-repair-case-fault > $(CI)/repair-case-fault.log 2>&1 && touch $(CI)/repair-case-fault.pass; \
	tail -n 2 $(CI)/repair-case-fault.log
	$(MAKE) --no-print-directory compare-views-fault > $(CI)/views-fault.log 2>&1 && touch $(CI)/views-fault.pass; \
	tail -n 2 $(CI)/views-fault.log
	$(MAKE) --no-print-directory compare-views-obstruction-fault > $(CI)/views-obstruction-fault.log 2>&1 \
		&& touch $(CI)/views-obstruction-fault.pass; tail -n 2 $(CI)/views-obstruction-fault.log
	$(MAKE) --no-print-directory check-grade-targets-fault > $(CI)/grade-targets-fault.log 2>&1 \
		&& touch $(CI)/grade-targets-fault.pass; tail -n 2 $(CI)/grade-targets-fault.log
	$(MAKE) --no-print-directory prove-mutants FORMAL=$(CI)/formal FORMAL_CPUS=$(CPUS) > $(CI)/mutant-proofs.log 2>&1 \
		&& touch $(CI)/mutant-proofs.pass; tail -n 2 $(CI)/mutant-proofs.log
	$(MAKE) --no-print-directory prove-mutants-fault FORMAL=$(CI)/formal FORMAL_CPUS=$(CPUS) > $(CI)/mutant-proofs-fault.log 2>&1 \
		&& touch $(CI)/mutant-proofs-fault.pass; tail -n 2 $(CI)/mutant-proofs-fault.log
	taskset -c $(CPUS) env -u CORE_PERIOD_NS signoff run signoff/acq_engine.toml --early $(PLACED) --out $(CI)/early > $(CI)/early.log 2>&1 && touch $(CI)/early.pass; \
	tail -n 8 $(CI)/early.log
	taskset -c $(CPUS) env -u CORE_PERIOD_NS signoff run signoff/acq_engine_125.toml --early $(PLACED) --out $(CI)/early_125 \
		> $(CI)/early-125.log 2>&1 && touch $(CI)/early-125.pass; \
	tail -n 8 $(CI)/early-125.log

# own checks

OWN := build/own
OWN_FLOW := $(FLOW)/own

# A stage's database is finished once its hash is written, and the final one once the GDS is.
finished = $(if $(wildcard $(2)),$(1))
NEWEST_DB = $(firstword $(call finished,$(FINAL),$(GDS).hash) $(call finished,$(REPAIRED),$(REPAIRED).hash) \
	$(call finished,$(ROUTED),$(ROUTED).hash) $(call finished,$(CTS_DB),$(CTS_DB).hash))

# scan shift through the final netlist, or through one written from SCAN_DB
SCAN_NETLIST ?= $(wildcard $(FLOW)/6_final.v)
SCAN_DB ?= $(firstword $(NEWEST_DB) $(call finished,$(PLACED),$(PLACED).hash))
SCAN_SOURCE = $(or $(SCAN_NETLIST),$(SCAN_DB))
SCAN_INPUT = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--db $(SCAN_DB))

.PHONY: check-scan check-scan-fault

check-scan:
	$(PIN) $(PYTHON_EXE) scripts/scan_shift.py $(SCAN_INPUT) --out $(OWN)/scan --jobs $(NUM_CORES)

check-scan-fault:
	rm -rf $(OWN)/scan_fault
	$(PIN) $(PYTHON_EXE) tests/cases/scan_inputs_swapped.py $(SCAN_SOURCE) $(OWN)/scan_fault/scan_inputs_swapped.v
	! $(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(OWN)/scan_fault/scan_inputs_swapped.v \
		--out $(OWN)/scan_fault --jobs $(NUM_CORES) | tee $(OWN)/scan_fault/check.log
	grep -q "^FAIL  chain_3 .* [1-9][0-9]* wrong" $(OWN)/scan_fault/check.log
	grep -q "^FAIL  chain_4 .* [1-9][0-9]* wrong" $(OWN)/scan_fault/check.log

# the bench runs of release 1.3's fixes on each final netlist, which the bench check and gatesim leave out
# since the bench holds twelve runs at most; both must fail on a copy with the fixes undone
GATE_RUNS = --test no_code --test fe_start --seeds 2 --jobs $(NUM_CORES)
GATE_NETLIST ?= $(FLOW)/6_final.v
GATE_NETLIST_B ?= $(REVB)/6_final.v

.PHONY: check-gate-runs check-gate-runs-b check-gate-runs-fault

check-gate-runs:
	$(PIN) $(PYTHON_EXE) scripts/gate_runs.py --netlist $(GATE_NETLIST) --out $(OWN)/gate_runs $(GATE_RUNS) \
		--period-ns $(CORE_PERIOD_NS)
	$(PIN) $(PYTHON_EXE) scripts/gate_runs.py --netlist $(GATE_NETLIST) --out $(OWN)/gate_runs_115 $(GATE_RUNS) \
		--period-ns $(PERIOD_115_NS)

check-gate-runs-b:
	$(PIN) $(PYTHON_EXE) scripts/gate_runs.py --netlist $(GATE_NETLIST_B) --out $(OWN)/gate_runs_b $(GATE_RUNS) \
		--period-ns $(CORE_PERIOD_NS)
	$(PIN) $(PYTHON_EXE) scripts/gate_runs.py --netlist $(GATE_NETLIST_B) --out $(OWN)/gate_runs_b_115 $(GATE_RUNS) \
		--period-ns $(PERIOD_115_NS)

check-gate-runs-fault:
	rm -rf $(OWN)/gate_runs_fault
	$(PYTHON_EXE) tests/cases/fixes_undone.py $(GATE_NETLIST) $(OWN)/gate_runs_fault/fixes_undone.v
	! $(PIN) $(PYTHON_EXE) scripts/gate_runs.py --netlist $(OWN)/gate_runs_fault/fixes_undone.v --out $(OWN)/gate_runs_fault \
		$(GATE_RUNS) --period-ns $(CORE_PERIOD_NS) | tee $(OWN)/gate_runs_fault.log
	test "$$(grep -c '^FAIL  no_code ' $(OWN)/gate_runs_fault.log)" -eq 2
	test "$$(grep -c '^FAIL  fe_start ' $(OWN)/gate_runs_fault.log)" -eq 2

# each grade's targets from the figures of its sign-off run: least setup (slow, func) and hold (fast)
# slack, most power on the workload and IR drop
GRADE_TARGETS_acq_engine = --setup-ns 0.30 --hold-ns 0.05 --power-mw 66.15 --ir-pct 3
GRADE_TARGETS_acq_engine_b = $(GRADE_TARGETS_acq_engine)
GRADE_TARGETS_acq_engine_125 = --setup-ns 0.20 --hold-ns 0.05 --power-mw 72.0 --ir-pct 3
GRADE_TARGETS_acq_engine_125_b = $(GRADE_TARGETS_acq_engine_125)

.PHONY: check-grade-targets-fault

check-grade-targets-%:
	$(PYTHON_EXE) scripts/check_grade_targets.py build/signoff/$*/report.json $(GRADE_TARGETS_$*) \
		--period-ns $$($(PYTHON_EXE) scripts/grade_period.py signoff/$*.toml)

# A report whose setup slack is 0.026 ns at 8.0 ns, release 1.3's layout timed at 125 MHz, must fail setup
# alone, and the same report judged as the 115 MHz grade's must fail on its period.
check-grade-targets-fault:
	mkdir -p $(OWN)
	! $(PYTHON_EXE) scripts/check_grade_targets.py tests/cases/grade_setup_short.json $(GRADE_TARGETS_acq_engine_125) \
		--period-ns 8.0 | tee $(OWN)/grade_targets_fault.log
	grep -q "^FAIL  setup  +0.026 ns" $(OWN)/grade_targets_fault.log
	test "$$(grep -c '^FAIL' $(OWN)/grade_targets_fault.log)" -eq 1
	! $(PYTHON_EXE) scripts/check_grade_targets.py tests/cases/grade_setup_short.json $(GRADE_TARGETS_acq_engine) \
		--period-ns 8.695 | tee $(OWN)/grade_targets_period_fault.log
	grep -q "^FAIL  period  8 ns in the report, 8.695 ns for the grade" $(OWN)/grade_targets_period_fault.log

# four-state reset of the RTL
.PHONY: check-reset-x check-reset-x-fault

check-reset-x:
	$(PIN) scripts/reset_x.sh . $(OWN)/reset_x
	CORE_PERIOD_NS=$(PERIOD_115_NS) $(PIN) scripts/reset_x.sh . $(OWN)/reset_x_115

check-reset-x-fault:
	rm -rf $(OWN)/reset_x_fault
	mkdir -p $(OWN)/reset_x_fault/source
	cp -r $(DESIGN_JSON) rtl $(OWN)/reset_x_fault/source/
	patch -p1 -d $(OWN)/reset_x_fault/source < tests/cases/abort_valid_without_reset.patch
	! $(PIN) scripts/reset_x.sh $(OWN)/reset_x_fault/source $(OWN)/reset_x_fault | tee $(OWN)/reset_x_fault/check.log
	grep -q "^reset_x: .*, [1-9][0-9]* with an unknown control output" $(OWN)/reset_x_fault/check.log

# targets that sign-off does not measure, in the grade that the layout is closed at and in the 115 MHz grade
# The streams' least slack at revision B's budget is the target of each grade.
TARGETS_DB ?= $(NEWEST_DB)
TARGET_PORT_SLACK_NS ?= 0.20
TARGET_PORT_SLACK_115_NS ?= 0.30
PERIOD_115_NS = $(shell $(PYTHON_EXE) scripts/grade_period.py signoff/acq_engine.toml)

.PHONY: check-targets check-targets-115 check-targets-fault

check-targets:
	TARGET_PORT_SLACK_NS=$(TARGET_PORT_SLACK_NS) TARGETS_DB=$(TARGETS_DB) $(OPENROAD) scripts/report_targets.tcl

check-targets-115:
	CORE_PERIOD_NS=$(PERIOD_115_NS) TARGET_PORT_SLACK_NS=$(TARGET_PORT_SLACK_115_NS) TARGETS_DB=$(TARGETS_DB) \
		$(OPENROAD) scripts/report_targets.tcl

check-targets-fault:
	TARGETS_DB=$(TARGETS_DB) $(OPENROAD) tests/cases/sram_clock_off_tree.tcl
	! TARGET_PORT_SLACK_NS=$(TARGET_PORT_SLACK_NS) TARGETS_DB=$(OWN_FLOW)/fault/sram_clock_off_tree.odb \
		$(OPENROAD) scripts/report_targets.tcl \
		| tee $(OWN_FLOW)/fault/check_targets.log
	grep -q "^FAIL  clock_clk_slow .*SRAM clock pins .*, outside " $(OWN_FLOW)/fault/check_targets.log

# hand-off views
include flow/handoff.mk
include flow/spares.mk
include flow/metal_eco.mk
include eco/revision_b.mk
include flow/repeat.mk
include formal/formal.mk

# hold slack by path class at the tree stage's estimate and after routed extraction
HOLD_DRIFT := $(OWN)/hold_drift

.PHONY: hold-drift

hold-drift:
	mkdir -p $(HOLD_DRIFT)
	HOLD_DB=$(CTS_DB) HOLD_SPEF= HOLD_OUT=$(HOLD_DRIFT)/4_cts $(OPENROAD) scripts/hold_endpoints.tcl
	HOLD_DB=$(FINAL) HOLD_SPEF=$(FINAL_PARASITICS) HOLD_OUT=$(HOLD_DRIFT)/6_final $(OPENROAD) scripts/hold_endpoints.tcl
	for corner in fast slow; do \
		$(PYTHON_EXE) scripts/hold_drift.py $(HOLD_DRIFT)/4_cts_$$corner.txt $(HOLD_DRIFT)/6_final_$$corner.txt || exit 1; \
	done | tee $(HOLD_DRIFT)/drift.txt
