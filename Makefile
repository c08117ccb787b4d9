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
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk $(SRAM_VIEWS)
FLOORPLAN_INPUTS = $(NETLIST).hash flow/config.mk flow/floorplan.tcl constraints/func.sdc
PLACE_INPUTS = $(FLOORPLAN).hash flow/config.mk flow/place.tcl flow/layout_image.py constraints/func.sdc

.PHONY: synth floorplan place do-synth do-floorplan do-place

synth:
	@if $(call current,$(NETLIST),$(SYNTH_INPUTS),TAPS=$(TAPS)); then echo "synth: up to date"; \
	else $(MAKE) --no-print-directory do-synth; fi

do-synth:
	rm -f $(NETLIST).hash
	mkdir -p $(FLOW)/logs $(FLOW)/reports
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(NETLIST)
	cp $(ORFS_WORK)/reports/ihp-sg13g2/acq_engine/base/synth_stat.txt $(FLOW)/reports/synth_stat.txt
	$(call stamp,$(NETLIST),$(SYNTH_INPUTS),TAPS=$(TAPS))

floorplan: synth
	@if $(call current,$(FLOORPLAN),$(FLOORPLAN_INPUTS)); then echo "floorplan: up to date"; \
	else $(MAKE) --no-print-directory do-floorplan; fi

# the flow settings that the Tcl stages read, as ORFS resolves them
FLOW_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR \
	CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN REMOVE_ABC_BUFFERS DONT_USE_CELLS

do-floorplan:
	rm -f $(FLOORPLAN).hash
	$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) | sed -n 's/^\([A-Z_]*\): \(.*\)/set env(\1) {\2}/p' > $(SETTINGS)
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

# checks

.PHONY: check-floorplan check-floorplan-fault

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: place
	$(OPENROAD) tests/cases/pin_on_wrong_edge.tcl
	! CHECK_DB=$(FLOW)/fault/pin_on_wrong_edge.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW)/fault/check.log
	grep -q "^FAIL  ports_command" $(FLOW)/fault/check.log
