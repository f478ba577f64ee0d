# Unit proofs of the low-power revision against release 1.2

UNIT_PROOFS_DIR = build/unit_proofs
UNIT_PROOF_RESULTS = $(UNIT_PROOFS_DIR)/results.txt
UNIT_PROOF_TASK = bash tests/unit_proofs/run_task.sh
UNIT_PROOF_FAULTS = delay_ring pfb_lp cfg_regs_lp doppler_lp
UNIT_PROOF_UNITS = delay-ring pfb fft16 fft64 cfg-regs doppler
DELAY_RING_DEPTHS = 4 8 16 32

.PHONY: unit-proofs unit-proofs-case unit-proof-differences unit-proof-faults \
    $(addprefix unit-proof-,$(UNIT_PROOF_UNITS)) $(addprefix unit-proof-case-,$(UNIT_PROOF_UNITS)) \
    unit-proof-delay-ring-differences unit-proof-fft16-differences unit-proof-fft64-differences

# unit_proof_summary: goal, targets, pass pattern
# Each target runs to its end whatever the others give, so that every line is
# printed; the goal fails if any line is not a pass.
define unit_proof_summary
	@mkdir -p $(UNIT_PROOFS_DIR) && rm -f $(UNIT_PROOF_RESULTS)
	@status=0; $(MAKE) --no-print-directory -k $(2) || status=1; \
	    echo "$(1): results"; touch $(UNIT_PROOF_RESULTS); sort $(UNIT_PROOF_RESULTS); \
	    passed=$$(grep -c '$(3)' $(UNIT_PROOF_RESULTS)); failed=$$(grep -vc '$(3)' $(UNIT_PROOF_RESULTS)); \
	    echo "$(1): $$passed passed, $$failed failed"; \
	    if [ $$status -ne 0 ] || [ $$failed -ne 0 ] || [ $$passed -eq 0 ]; then exit 1; fi
endef

# Run every claimed proof, then list the results
unit-proofs:
	$(call unit_proof_summary,unit-proofs,$(addprefix unit-proof-,$(UNIT_PROOF_UNITS)),: PASS)

# Find the documented difference after a later reset
unit-proof-differences:
	$(call unit_proof_summary,unit-proof-differences,$(addprefix unit-proof-,$(addsuffix -differences,delay-ring fft16 fft64)),: PASS)

# Plant the faults, then see each proof fail
unit-proofs-case:
	$(call unit_proof_summary,unit-proofs-case,$(addprefix unit-proof-case-,$(UNIT_PROOF_UNITS)),: seen to fail)

# Copy each revised source with its fault planted
# A patch that no longer changes its source fails here, so that a proof of
# the unchanged source is never taken for a case.
unit-proof-faults:
	@mkdir -p $(UNIT_PROOFS_DIR)/faults
	@for unit in $(UNIT_PROOF_FAULTS); do \
	    sed -f tests/unit_proofs/faults/$$unit.sed rtl/lp/$$unit.sv > $(UNIT_PROOFS_DIR)/faults/$$unit.sv; \
	    if cmp -s rtl/lp/$$unit.sv $(UNIT_PROOFS_DIR)/faults/$$unit.sv; then \
	        echo "unit-proof-faults: the patch of $$unit no longer applies"; exit 1; fi; \
	    echo "unit-proof-faults: planted in $(UNIT_PROOFS_DIR)/faults/$$unit.sv: $$(sed -n 's/^# //p' tests/unit_proofs/faults/$$unit.sed)"; \
	done

# Delay ring, for each depth that the FFTs use
# From power-up, and with later resets once the line has been refilled.
unit-proof-delay-ring:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@status=0; \
	for depth in $(DELAY_RING_DEPTHS); do \
	    for task in depth$$depth depth$${depth}_refilled; do \
	        $(UNIT_PROOF_TASK) proof delay_ring tests/unit_proofs/delay_ring.sby $$task \
	            $(UNIT_PROOFS_DIR)/delay_ring_$$task $(UNIT_PROOF_RESULTS) || status=1; \
	    done; \
	done; exit $$status

unit-proof-delay-ring-differences:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@status=0; \
	for depth in $(DELAY_RING_DEPTHS); do \
	    $(UNIT_PROOF_TASK) difference delay_ring tests/unit_proofs/delay_ring.sby depth$${depth}_resets \
	        $(UNIT_PROOFS_DIR)/delay_ring_depth$${depth}_resets $(UNIT_PROOF_RESULTS) || status=1; \
	done; exit $$status

unit-proof-case-delay-ring: unit-proof-faults
	@status=0; \
	for task in fault_depth8 fault_refilled_depth8; do \
	    $(UNIT_PROOF_TASK) fault delay_ring tests/unit_proofs/delay_ring.sby $$task \
	        $(UNIT_PROOFS_DIR)/delay_ring_$$task $(UNIT_PROOF_RESULTS) || status=1; \
	done; exit $$status

# Filter bank, whose reset clears the history in both, so later resets are proved
unit-proof-pfb:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@$(UNIT_PROOF_TASK) proof pfb tests/unit_proofs/pfb.sby proof $(UNIT_PROOFS_DIR)/pfb_proof $(UNIT_PROOF_RESULTS)

unit-proof-case-pfb: unit-proof-faults
	@$(UNIT_PROOF_TASK) fault pfb tests/unit_proofs/pfb.sby fault $(UNIT_PROOFS_DIR)/pfb_fault $(UNIT_PROOF_RESULTS)

# Coarse and fine FFTs
# From power-up on every output, and with later resets on the valid outputs.
# The claim with later resets rests on two tasks: taint proves that a valid
# output carries no taint, and valid_resets proves the rest with that as an
# assumption.
unit-proof-fft16 unit-proof-fft64: unit-proof-%:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@status=0; \
	for task in proof taint valid_resets; do \
	    $(UNIT_PROOF_TASK) proof $* tests/unit_proofs/$*.sby $$task $(UNIT_PROOFS_DIR)/$*_$$task $(UNIT_PROOF_RESULTS) || status=1; \
	done; exit $$status

# fft64's search takes a sample on every cycle and resets on cycle 16 alone,
# because a free search was still undecided after 15 minutes
unit-proof-fft16-differences unit-proof-fft64-differences: unit-proof-%-differences:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@$(UNIT_PROOF_TASK) difference $* tests/unit_proofs/$*.sby resets $(UNIT_PROOFS_DIR)/$*_resets $(UNIT_PROOF_RESULTS)

unit-proof-case-fft16 unit-proof-case-fft64: unit-proof-case-%: unit-proof-faults
	@status=0; \
	for task in fault fault_valid_resets; do \
	    $(UNIT_PROOF_TASK) fault $* tests/unit_proofs/$*.sby $$task $(UNIT_PROOFS_DIR)/$*_$$task $(UNIT_PROOF_RESULTS) || status=1; \
	done; exit $$status

# Register groups, proved by the equivalence checker
include tools/unit_proofs.mk
