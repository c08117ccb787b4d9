# stage digests of a build, against the committed manifest
BUILD ?= build
MANIFEST ?= flow/manifest.sha256
REPEAT_WORK ?= build/repeat
REPEAT_FAULT ?= build/repeat_fault
BUILD_THREADS ?= $(NUM_CORES)
STAGE_FOLDERS = --folder acq_engine=$(notdir $(FLOW)) --folder acq_engine_b=$(notdir $(REVB))
STAGE_DIGESTS = $(PIN) $(PYTHON_EXE) scripts/stage_digests.py

.PHONY: manifest check-repeat check-repeat-fault

# The manifest names the commit that the build was made from, which need not be the checkout's own.
manifest:
	@test -n "$(RELEASE_COMMIT)" || { echo "manifest: set RELEASE_COMMIT to the commit that $(BUILD) was built from"; exit 1; }
	$(STAGE_DIGESTS) write $(BUILD) $(STAGE_FOLDERS) --manifest $(MANIFEST) --commit $(RELEASE_COMMIT) \
		--threads $(BUILD_THREADS) --work $(REPEAT_WORK) --jobs $(NUM_CORES)

check-repeat:
	$(STAGE_DIGESTS) check $(BUILD) $(STAGE_FOLDERS) --manifest $(MANIFEST) --work $(REPEAT_WORK) --jobs $(NUM_CORES)

# The comparison fails on a copy of the build, made of links, whose clock tree database has one cell
# moved by one site. Every other stage result is the build's own, so exactly that one line fails.
check-repeat-fault:
	rm -rf $(REPEAT_FAULT)
	mkdir -p $(REPEAT_FAULT)/$(notdir $(FLOW))
	ln -s $(abspath $(BUILD)/$(notdir $(FLOW)))/* $(REPEAT_FAULT)/$(notdir $(FLOW))/
	ln -s $(abspath $(BUILD)/$(notdir $(REVB))) $(REPEAT_FAULT)/$(notdir $(REVB))
	rm $(REPEAT_FAULT)/$(notdir $(FLOW))/4_cts.odb
	CHECK_DB=$(BUILD)/$(notdir $(FLOW))/4_cts.odb FAULT_DB=$(REPEAT_FAULT)/$(notdir $(FLOW))/4_cts.odb \
		$(PIN) openroad -threads 1 -no_init -exit tests/cases/cell_moved.tcl
	! $(STAGE_DIGESTS) check $(REPEAT_FAULT) $(STAGE_FOLDERS) --manifest $(MANIFEST) --work $(REPEAT_WORK)/fault \
		--jobs $(NUM_CORES) | tee $(REPEAT_FAULT)/check.log
	grep -q "^FAIL  acq_engine 4_cts def  [0-9a-f]\{64\} expected [0-9a-f]\{64\}$$" $(REPEAT_FAULT)/check.log
	grep -q "^first difference: acq_engine 4_cts def$$" $(REPEAT_FAULT)/check.log
	test $$(grep -c "^FAIL" $(REPEAT_FAULT)/check.log) -eq 1
