# Unit proofs of the low-power revision against release 1.2

UNIT_PROOFS_DIR = build/unit_proofs
UNIT_PROOF_RESULTS = $(UNIT_PROOFS_DIR)/results.txt
UNIT_PROOF_TASK = bash tests/unit_proofs/run_task.sh
UNIT_PROOF_FAULTS = delay_ring pfb_lp cfg_regs_lp doppler_lp
UNIT_PROOF_UNITS = delay-ring pfb fft16 fft64 cfg-regs doppler
DELAY_RING_DEPTHS = 4 8 16 32

.PHONY: unit-proofs unit-proofs-case unit-proof-faults \
    $(addprefix unit-proof-,$(UNIT_PROOF_UNITS)) $(addprefix unit-proof-case-,$(UNIT_PROOF_UNITS))

# Run every unit, then list the results
# Each unit runs to its end whatever the others give, so that every line is
# printed; the target fails if any line is not a pass.
unit-proofs:
	@mkdir -p $(UNIT_PROOFS_DIR) && rm -f $(UNIT_PROOF_RESULTS)
	@status=0; $(MAKE) --no-print-directory -k $(addprefix unit-proof-,$(UNIT_PROOF_UNITS)) || status=1; \
	    echo "unit-proofs: results"; sort $(UNIT_PROOF_RESULTS); \
	    passed=$$(grep -c ': PASS' $(UNIT_PROOF_RESULTS)); failed=$$(grep -vc ': PASS' $(UNIT_PROOF_RESULTS)); \
	    echo "unit-proofs: $$passed passed, $$failed failed"; \
	    if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then exit 1; fi

# Plant the faults, then see each proof fail
unit-proofs-case:
	@mkdir -p $(UNIT_PROOFS_DIR) && rm -f $(UNIT_PROOF_RESULTS)
	@status=0; $(MAKE) --no-print-directory -k $(addprefix unit-proof-case-,$(UNIT_PROOF_UNITS)) || status=1; \
	    echo "unit-proofs-case: results"; sort $(UNIT_PROOF_RESULTS); \
	    passed=$$(grep -c ': seen to fail' $(UNIT_PROOF_RESULTS)); failed=$$(grep -vc ': seen to fail' $(UNIT_PROOF_RESULTS)); \
	    echo "unit-proofs-case: $$passed passed, $$failed failed"; \
	    if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then exit 1; fi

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
unit-proof-delay-ring:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@status=0; \
	for depth in $(DELAY_RING_DEPTHS); do \
	    $(UNIT_PROOF_TASK) proof delay_ring tests/unit_proofs/delay_ring.sby depth$$depth \
	        $(UNIT_PROOFS_DIR)/delay_ring_depth$$depth $(UNIT_PROOF_RESULTS) || status=1; \
	    $(UNIT_PROOF_TASK) resets delay_ring tests/unit_proofs/delay_ring.sby depth$${depth}_resets \
	        $(UNIT_PROOFS_DIR)/delay_ring_depth$${depth}_resets $(UNIT_PROOF_RESULTS) || status=1; \
	done; exit $$status

unit-proof-case-delay-ring: unit-proof-faults
	@$(UNIT_PROOF_TASK) fault delay_ring tests/unit_proofs/delay_ring.sby fault_depth8 \
	    $(UNIT_PROOFS_DIR)/delay_ring_fault_depth8 $(UNIT_PROOF_RESULTS)

# Filter bank, whose reset clears the history in both, so later resets are proved
unit-proof-pfb:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@$(UNIT_PROOF_TASK) proof pfb tests/unit_proofs/pfb.sby proof $(UNIT_PROOFS_DIR)/pfb_proof $(UNIT_PROOF_RESULTS)

unit-proof-case-pfb: unit-proof-faults
	@$(UNIT_PROOF_TASK) fault pfb tests/unit_proofs/pfb.sby fault $(UNIT_PROOFS_DIR)/pfb_fault $(UNIT_PROOF_RESULTS)

# Coarse and fine FFTs
unit-proof-fft16 unit-proof-fft64: unit-proof-%:
	@mkdir -p $(UNIT_PROOFS_DIR)
	@status=0; \
	$(UNIT_PROOF_TASK) proof $* tests/unit_proofs/$*.sby proof $(UNIT_PROOFS_DIR)/$*_proof $(UNIT_PROOF_RESULTS) || status=1; \
	$(UNIT_PROOF_TASK) resets $* tests/unit_proofs/$*.sby resets $(UNIT_PROOFS_DIR)/$*_resets $(UNIT_PROOF_RESULTS) || status=1; \
	exit $$status

unit-proof-case-fft16 unit-proof-case-fft64: unit-proof-case-%: unit-proof-faults
	@$(UNIT_PROOF_TASK) fault $* tests/unit_proofs/$*.sby fault $(UNIT_PROOFS_DIR)/$*_fault $(UNIT_PROOF_RESULTS)

# Register groups, proved by the equivalence checker
include tools/unit_proofs.mk
