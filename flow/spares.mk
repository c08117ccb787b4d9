# spare cells against the placement stage's database
SPARES_REF ?= $(PLACED)
SPARES_DB ?= $(NEWEST_DB)
SPARES_USED ?=
SPARES ?= $(OWN_FLOW)/spares
SPARES_FAULT := $(OWN_FLOW)/spares_fault

.PHONY: check-spares check-spares-b check-spares-fault

# The reference is written out in a session of its own. If that session fails, the check finds no
# table and fails in its turn.
check-spares:
	rm -rf $(SPARES)
	mkdir -p $(SPARES)
	SPARES_DB=$(SPARES_REF) SPARES_DUMP=$(SPARES)/reference.txt $(OPENROAD) scripts/report_spares.tcl; \
	SPARES_DB=$(SPARES_DB) SPARES_REF=$(SPARES)/reference.txt SPARES_USED=$(SPARES_USED) \
		$(OPENROAD) scripts/report_spares.tcl | tee $(SPARES)/check.log

# revision B keeps revision A's spares
SPARES_B_DB ?= $(REVB_FINAL)
SPARES_B_USED ?=

check-spares-b:
	$(MAKE) --no-print-directory check-spares SPARES_DB=$(SPARES_B_DB) SPARES_USED=$(SPARES_B_USED) SPARES=$(OWN_FLOW)/spares_b

check-spares-fault:
	rm -rf $(SPARES_FAULT)
	mkdir -p $(SPARES_FAULT)
	SPARES_DB=$(SPARES_DB) SPARES_FAULT_DB=$(SPARES_FAULT)/spare_disturbed.odb $(OPENROAD) tests/cases/spare_disturbed.tcl
	SPARES_DB=$(SPARES_REF) SPARES_DUMP=$(SPARES_FAULT)/reference.txt $(OPENROAD) scripts/report_spares.tcl
	! SPARES_DB=$(SPARES_FAULT)/spare_disturbed.odb SPARES_REF=$(SPARES_FAULT)/reference.txt \
		$(OPENROAD) scripts/report_spares.tcl | tee $(SPARES_FAULT)/check.log
	grep -q "^FAIL  spare_moved  spare_g00_inv_2_1 origin from " $(SPARES_FAULT)/check.log
	grep -q "^FAIL  spare_resized  spare_g01_nand2_1_0 sg13g2_nand2_1 is now sg13g2_nand2_2$$" $(SPARES_FAULT)/check.log
	grep -q "^FAIL  spare_functional  spare_g02_nor2_1_0/A on net .*, not a tie net of group 02$$" $(SPARES_FAULT)/check.log
	grep -q "^FAIL  spare_removed  spare_g03_buf_2_1 (sg13g2_buf_2, " $(SPARES_FAULT)/check.log
	grep -q "^FAIL  spare_functional  spare_g04_diode_0/A on net .*, not a tie net of group 04$$" $(SPARES_FAULT)/check.log
	grep -q "^FAIL  spare_removed  spare_g05_diode_1 (sg13g2_antennanp, " $(SPARES_FAULT)/check.log
	grep -q "^FAIL  spare_diodes  group 05 holds 3, against 4 a group$$" $(SPARES_FAULT)/check.log
	test $$(grep -c "^FAIL" $(SPARES_FAULT)/check.log) -eq 7
