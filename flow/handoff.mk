# hand-off views
HANDOFF := build/handoff
FINAL_PARASITICS = $(FLOW)/parasitics/6_final
HANDOFF_VIEWS := acq_engine.gds acq_engine.v acq_engine.def acq_engine.lef acq_engine_slow.lib \
	acq_engine_fast.lib acq_engine_slow.spef acq_engine_fast.spef acq_engine_func.sdc acq_engine_shift.sdc \
	acq_engine_125_func.sdc acq_engine_125_shift.sdc acq_engine_scan_chains.txt

# inputs of the views that a session writes
# The Liberty models are written at the period of the grade that the layout is closed at; their arcs do
# not depend on it. Each grade gets its own SDC of each mode.
SDC_HELPERS := /opt/signoff/sdc.tcl
GRADES := acq_engine=signoff/acq_engine.toml acq_engine_125=signoff/acq_engine_125.toml
grade_sdc_names = $(foreach grade,$(GRADES),$(firstword $(subst =, ,$(grade)))_func.sdc $(firstword $(subst =, ,$(grade)))_shift.sdc)
corner_libs = $(shell sed -n 's/^set env($(1)_LIB_FILES) {\(.*\)}/\1/p' $(SETTINGS))
ABSTRACT_INPUTS = $(GDS).hash flow/handoff.tcl flow/view_note.tcl
MODEL_INPUTS = $(GDS).hash $(FINAL_PARASITICS)/$(1).spef constraints/func.sdc $(SDC_HELPERS) \
	$(SETTINGS) $(call corner_libs,$(2)) flow/handoff.tcl flow/view_note.tcl
MODE_INPUTS = $(GDS).hash $(FINAL_PARASITICS)/slow.spef $(FINAL_PARASITICS)/fast.spef constraints/$(1).sdc $(2) \
	$(SDC_HELPERS) $(SETTINGS) $(call corner_libs,SLOW) $(call corner_libs,FAST) flow/handoff.tcl flow/view_note.tcl
CHAIN_INPUTS = $(GDS).hash scripts/scan_shift.py

# $(call refresh,VIEW,INPUTS,COMMAND[,EXTRA]) runs the command unless the view's inputs are unchanged
refresh = if $(call current,$(1),$(2),$(4)); then echo "handoff: $(notdir $(1)) up to date"; \
	else echo "handoff: writing $(notdir $(1))"; rm -f $(1).hash && $(3) && $(call stamp,$(1),$(2),$(4)); fi
copy_view = $(call refresh,$(HANDOFF)/$(1),$(2),cp $(2) $(HANDOFF)/$(1))
handoff_session = VIEW=$(1) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/$(1).log
# $(call grade_session,NAME,CONFIG,MODE) writes NAME_MODE.sdc at the period that CONFIG gives
grade_session = CORE_PERIOD_NS=$$($(PYTHON_EXE) scripts/grade_period.py $(2)) SDC_NAME=$(1)_$(3) \
	VIEW=$(3) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/$(1)_$(3).log
grade_views = $(foreach grade,$(GRADES),$(foreach mode,func shift,\
	$(call refresh,$(HANDOFF)/$(firstword $(subst =, ,$(grade)))_$(mode).sdc,$(call MODE_INPUTS,$(mode),$(lastword $(subst =, ,$(grade)))),\
		$(call grade_session,$(firstword $(subst =, ,$(grade))),$(lastword $(subst =, ,$(grade))),$(mode))) &&))

.PHONY: handoff do-handoff handoff-fault

handoff: final
	@$(MAKE) --no-print-directory do-handoff

do-handoff:
	mkdir -p $(HANDOFF)/logs
	@$(call copy_view,acq_engine.gds,$(GDS))
	@$(call copy_view,acq_engine.odb,$(FINAL))
	@$(call copy_view,acq_engine.v,$(FLOW)/6_final.v)
	@$(call copy_view,acq_engine.def,$(FLOW)/6_final.def)
	@$(call copy_view,acq_engine_slow.spef,$(FINAL_PARASITICS)/slow.spef)
	@$(call copy_view,acq_engine_fast.spef,$(FINAL_PARASITICS)/fast.spef)
	@$(call refresh,$(HANDOFF)/acq_engine.lef,$(ABSTRACT_INPUTS),$(call handoff_session,abstract))
	@$(call refresh,$(HANDOFF)/acq_engine_slow.lib,$(call MODEL_INPUTS,slow,SLOW),$(call handoff_session,slow),period=$(CORE_PERIOD_NS))
	@$(call refresh,$(HANDOFF)/acq_engine_fast.lib,$(call MODEL_INPUTS,fast,FAST),$(call handoff_session,fast),period=$(CORE_PERIOD_NS))
	@$(grade_views) true
	@$(call refresh,$(HANDOFF)/acq_engine_scan_chains.txt,$(CHAIN_INPUTS),\
		$(PIN) $(PYTHON_EXE) scripts/scan_shift.py --netlist $(FLOW)/6_final.v --out $(HANDOFF)/scan \
		--list $(HANDOFF)/acq_engine_scan_chains.txt --list-only)
	@$(call check_handoff,$(HANDOFF))

# $(call check_handoff,FOLDER) fails on a view that is missing or empty, an abstract without every port
# and both supply pins, or a timing model without every signal port. The ports are those of the DEF.
check_handoff = failed=0; \
	for view in $(HANDOFF_VIEWS); do \
		if [ ! -s $(1)/$$view ]; then echo "FAIL  $$view missing or empty"; failed=$$((failed + 1)); fi; \
	done; \
	ports=$$(sed -n '/^PINS/,/^END PINS/s/^ *- \([^ ]*\) .*USE SIGNAL.*/\1/p' $(1)/acq_engine.def 2>/dev/null); \
	if [ -z "$$ports" ]; then echo "FAIL  acq_engine.def lists no signal port"; failed=$$((failed + 1)); fi; \
	missing=; \
	for port in $$ports VDD VSS; do \
		grep -qxF "  PIN $$port" $(1)/acq_engine.lef 2>/dev/null || missing="$$missing $$port"; \
	done; \
	if [ -n "$$missing" ]; then \
		echo "FAIL  acq_engine.lef lacks $$(echo $$missing | wc -w) of $$(echo $$ports VDD VSS | wc -w) pins:$$missing"; \
		failed=$$((failed + 1)); \
	fi; \
	for corner in slow fast; do \
		missing=; \
		for port in $$ports; do \
			grep -qF "pin(\"$$port\")" $(1)/acq_engine_$$corner.lib 2>/dev/null || missing="$$missing $$port"; \
		done; \
		if [ -n "$$missing" ]; then \
			echo "FAIL  acq_engine_$$corner.lib lacks $$(echo $$missing | wc -w) of $$(echo $$ports | wc -w) pins:$$missing"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "handoff: $(words $(HANDOFF_VIEWS)) views, $$(echo $$ports | wc -w) signal ports, $$failed failed"; \
	test $$failed -eq 0

# The views pass, and a copy of them with the abstract cut in half fails.
HANDOFF_FAULT = $(OWN)/handoff_fault

handoff-fault:
	@$(call check_handoff,$(HANDOFF))
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	for view in $(filter-out acq_engine.lef,$(HANDOFF_VIEWS)); do \
		ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_FAULT)/$$view; \
	done
	head -c $$(($$(stat -c %s $(HANDOFF)/acq_engine.lef) / 2)) $(HANDOFF)/acq_engine.lef > $(HANDOFF_FAULT)/acq_engine.lef
	@! ($(call check_handoff,$(HANDOFF_FAULT))) | tee $(HANDOFF_FAULT)/check.log
	grep -q "^FAIL  acq_engine.lef lacks .* VDD VSS$$" $(HANDOFF_FAULT)/check.log

# Both revisions' committed views against those of each earlier release: the outline, every pin's layer,
# place and size, the supply pins, the obstructions by layer, and the port timing of the Liberty models.
# Each base is written as release=commit.
VIEWS_BASES ?= 1.3=9ed823c 1.2=e2f8321 1.1=c04e55e
VIEWS_NEW ?= handoff
COMPARE := $(OWN)/compare_views

# Obstruction growth that a comparison accepts, as commit/revision/layer:side:um.
# Revision A's abstract blocks every layer up to the furthest shape of the block, which is a routed wire in
# the die's east margin, since no pin lies on that edge. Release 1.1 (route-18) routes slice 3's
# phase1[0] there on Metal2 two tracks further east than release 1.0.1's furthest wire, so every layer's
# obstruction grew 0.96 um east, and 8.975 um of the margin stays open.
OBSTRUCTION_GROWTH := $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,7f622a8/a/$(layer):east:0.96)

.PHONY: compare-views compare-views-fault compare-views-obstruction-fault

compare-views:
	rm -rf $(COMPARE)
	@failed=0; \
	for base in $(VIEWS_BASES); do \
		release=$${base%%=*}; commit=$${base#*=}; \
		echo; \
		echo "== $(VIEWS_NEW) against release $$release ($$commit)"; \
		for revision in a b; do \
			mkdir -p $(COMPARE)/$$commit/revision_$$revision; \
			for view in acq_engine.lef acq_engine_slow.lib acq_engine_fast.lib; do \
				git show $$commit:handoff/revision_$$revision/$$view > $(COMPARE)/$$commit/revision_$$revision/$$view || exit 1; \
			done; \
			allowed=; \
			for entry in $(OBSTRUCTION_GROWTH); do \
				case $$entry in $$commit/$$revision/*) allowed="$$allowed --allow-obstruction $${entry##*/}";; esac; \
			done; \
			echo "revision $$revision: $(VIEWS_NEW)/revision_$$revision against $$commit"; \
			$(PYTHON_EXE) scripts/compare_views.py $(COMPARE)/$$commit/revision_$$revision $(VIEWS_NEW)/revision_$$revision \
				$$allowed || failed=$$((failed + 1)); \
		done; \
	done; \
	echo "compare-views: $$failed of $$(( $(words $(VIEWS_BASES)) * 2 )) comparisons failed"; \
	test $$failed -eq 0

# A copy of revision A's views with one pin moved must fail.
compare-views-fault:
	rm -rf $(COMPARE)/fault
	$(PYTHON_EXE) tests/cases/pin_moved.py handoff/revision_a $(COMPARE)/fault
	! $(PYTHON_EXE) scripts/compare_views.py handoff/revision_a $(COMPARE)/fault | tee $(COMPARE)/fault.log
	grep -q "^FAIL  signal_pins  130 of 131 .*; changed: cmd_valid$$" $(COMPARE)/fault.log

# A copy of revision A's views whose Metal3 obstruction grew must fail on that layer alone.
compare-views-obstruction-fault:
	rm -rf $(COMPARE)/obstruction_fault
	$(PYTHON_EXE) tests/cases/obstruction_grown.py handoff/revision_a $(COMPARE)/obstruction_fault
	! $(PYTHON_EXE) scripts/compare_views.py handoff/revision_a $(COMPARE)/obstruction_fault \
		| tee $(COMPARE)/obstruction_fault.log
	grep -q "^FAIL  obstruction_Metal3  .*; grew 4.800 um east .*; not listed$$" $(COMPARE)/obstruction_fault.log
	test "$$(grep -c '^FAIL' $(COMPARE)/obstruction_fault.log)" -eq 1
