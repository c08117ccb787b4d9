# proofs that surviving mutants cannot be seen at the ports
FORMAL ?= build/formal
FORMAL_CPUS ?= 0-6
PROOF_TIMEOUT ?= 1200
PROVE := taskset -c $(FORMAL_CPUS) formal/prove.sh

FIFO_SYNC_CLAIM := sample FIFO outputs equal in every cycle, clk rising twice per fe_clk period
COHERENT_READ_CLAIM := slice outputs equal, memory writes and shared-address reads equal
SECOND_PEAK_CLAIM := tracker outputs equal wherever a reader that keeps the contract reads them
CONTRACT_CLAIM := the sequencer and the unmutated tracker keep the contract

.PHONY: prove-mutants prove-mutants-fault

prove-mutants:
	@mkdir -p $(FORMAL); failed=0; \
	$(PROVE) fifo_sync tests/cases/mutants/fifo_sync_stage1_without_reset.patch \
		$(FORMAL)/fifo_sync_stage1_without_reset $(PROOF_TIMEOUT) "$(FIFO_SYNC_CLAIM)" || failed=1; \
	$(PROVE) coherent_read tests/cases/mutants/coherent_read_without_valid1.patch \
		$(FORMAL)/coherent_read_without_valid1 $(PROOF_TIMEOUT) "$(COHERENT_READ_CLAIM)" || failed=1; \
	$(PROVE) second_peak tests/cases/mutants/second_peak_cancel_ignored.patch \
		$(FORMAL)/second_peak_cancel_ignored $(PROOF_TIMEOUT) "$(SECOND_PEAK_CLAIM)" || failed=1; \
	$(PROVE) second_peak_sequencer tests/cases/mutants/second_peak_cancel_ignored.patch \
		$(FORMAL)/second_peak_contract $(PROOF_TIMEOUT) "$(CONTRACT_CLAIM)" || failed=1; \
	exit $$failed

# the FIFO and tracker proofs on mutants that the bench catches must end in a counterexample
prove-mutants-fault:
	@mkdir -p $(FORMAL)
	! $(PROVE) fifo_sync tests/cases/mutants/fifo_read_pointer_bit2_inverted.patch \
		$(FORMAL)/fifo_read_pointer_bit2_inverted $(PROOF_TIMEOUT) | tee $(FORMAL)/fault.log
	grep -q "^CEX  fifo_read_pointer_bit2_inverted  fifo_sync  counterexample " $(FORMAL)/fault.log
	! $(PROVE) second_peak tests/cases/mutants/second_peak_found_stuck.patch \
		$(FORMAL)/second_peak_found_stuck $(PROOF_TIMEOUT) | tee $(FORMAL)/fault_second_peak.log
	grep -q "^CEX  second_peak_found_stuck  second_peak  counterexample " $(FORMAL)/fault_second_peak.log
