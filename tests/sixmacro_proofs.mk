# Proofs of the six-macro derivative's memories and fine FFT

SIXMACRO_PROOFS_DIR = build/sixmacro_proofs
SIXMACRO_PROOF_RESULTS = $(SIXMACRO_PROOFS_DIR)/results.txt
SIXMACRO_PROOF_TASK = bash tests/unit_proofs/run_task.sh
SIXMACRO_PROOF_JOBS ?= 4
SIXMACRO_MODEL_DIR = $(SIXMACRO_PROOFS_DIR)/model_test

FLOP_MEMORY_PROOFS = words128 words64 any_contents128 any_contents64
FLOP_MEMORY_CASES = decode_words128 decode_words64 early_words128 early_words64 \
    decode_any_contents128 decode_any_contents64 early_any_contents128 early_any_contents64
FFT64_SIXMACRO_PROOFS = rules valid_f3 valid_f4 valid_output
FFT64_SIXMACRO_CASES = fault_f3_address fault_f4_write

SIXMACRO_PROOF_TARGETS = sixmacro-proof-model \
    $(addprefix sixmacro-proof-flop-memory-,$(FLOP_MEMORY_PROOFS)) \
    $(addprefix sixmacro-proof-fft64-,$(FFT64_SIXMACRO_PROOFS))
SIXMACRO_CASE_TARGETS = sixmacro-proof-case-model \
    $(addprefix sixmacro-proof-case-flop-memory-,$(FLOP_MEMORY_CASES)) \
    $(addprefix sixmacro-proof-case-fft64-,$(FFT64_SIXMACRO_CASES))

.PHONY: sixmacro-proofs sixmacro-proofs-case sixmacro-proof-faults $(SIXMACRO_PROOF_TARGETS) $(SIXMACRO_CASE_TARGETS)

# sixmacro_proof_summary: goal, targets, pass pattern
# Every target runs to its end whatever the others give, so that each line
# is printed; the goal fails if any line is not a pass or a line is missing.
define sixmacro_proof_summary
	@mkdir -p $(SIXMACRO_PROOFS_DIR) && rm -f $(SIXMACRO_PROOF_RESULTS)
	@start=$$(date +%s); status=0; \
	    $(MAKE) --no-print-directory -k -j$(SIXMACRO_PROOF_JOBS) $(2) || status=1; \
	    echo "$(1): results"; touch $(SIXMACRO_PROOF_RESULTS); sort $(SIXMACRO_PROOF_RESULTS); \
	    passed=$$(grep -c '$(3)' $(SIXMACRO_PROOF_RESULTS)); failed=$$(grep -vc '$(3)' $(SIXMACRO_PROOF_RESULTS)); \
	    expected=$(words $(2)); \
	    echo "$(1): $$passed passed, $$failed failed, of $$expected, in $$(( $$(date +%s) - start )) s on $(SIXMACRO_PROOF_JOBS) jobs"; \
	    if [ $$status -ne 0 ] || [ $$failed -ne 0 ] || [ $$passed -ne $$expected ]; then exit 1; fi
endef

# Run every claimed proof, then list the results
sixmacro-proofs:
	$(call sixmacro_proof_summary,sixmacro-proofs,$(SIXMACRO_PROOF_TARGETS),: PASS)

# Plant the faults, then see each check fail
sixmacro-proofs-case:
	$(call sixmacro_proof_summary,sixmacro-proofs-case,$(SIXMACRO_CASE_TARGETS),: seen to fail)

# Copy each source with its fault planted
# A patch that no longer changes its source fails here, so that a check of
# the unchanged source is never taken for a case.
sixmacro-proof-faults:
	@mkdir -p $(SIXMACRO_PROOFS_DIR)/faults
	@for fault in flop_memory:early flop_memory:decode fft64_sixmacro:address fft64_sixmacro:write; do \
	    unit=$${fault%%:*}; name=$${fault#*:}; \
	    sed -f tests/unit_proofs/faults/$${unit}_$$name.sed rtl/sixmacro/$$unit.sv > $(SIXMACRO_PROOFS_DIR)/faults/$${unit}_$$name.sv; \
	    if cmp -s rtl/sixmacro/$$unit.sv $(SIXMACRO_PROOFS_DIR)/faults/$${unit}_$$name.sv; then \
	        echo "sixmacro-proof-faults: the patch $${unit}_$$name no longer applies"; exit 1; fi; \
	    echo "sixmacro-proof-faults: planted in $(SIXMACRO_PROOFS_DIR)/faults/$${unit}_$$name.sv: $$(sed -n 's/^# //p' tests/unit_proofs/faults/$${unit}_$$name.sed)"; \
	done

# The checker's SRAM model against the simulation model
# Both take the same random pins on one clock, with no read of a word that
# is written in the same cycle, and every read is compared as the wrapper
# would capture it. The checker's model is renamed so that both can run.
# sixmacro_model_test: source of the checker's model, folder, proof or fault
define sixmacro_model_test
	@mkdir -p $(2)
	@echo "sixmacro-proof sram_256x32_checker model: started"
	@sed 's/^module sky130_sram_1kbyte_1rw1r_32x256_8 (/module sram_256x32_checker_model (/' $(1) > $(2)/sram_256x32_checker_model.sv
	@start=$$(date +%s); \
	$(SIMULATOR_ONE_THREAD) models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(2)/sram_256x32_checker_model.sv \
	    tests/unit_proofs/sram_256x32_checker_tb.sv --top sram_256x32_checker_tb > $(2)/sim.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	counts=$$(sed -n 's/^sram-checker-model: \([0-9]* reads compared, [0-9]* differ\)$$/\1/p' $(2)/sim.log); \
	case "$(3):$$code:$$(grep -c '^sram-checker-model: PASS' $(2)/sim.log)" in \
	    proof:0:1) line="sixmacro-proof sram_256x32_checker model: PASS ($$counts, $$seconds s)"; result=0 ;; \
	    fault:0:*) line="sixmacro-proof-case sram_256x32_checker model: FAIL, the planted fault was not seen to fail ($$counts)"; result=1 ;; \
	    fault:*) if [ -n "$$counts" ]; then line="sixmacro-proof-case sram_256x32_checker model: seen to fail ($$counts, $$seconds s)"; result=0; \
	             else line="sixmacro-proof-case sram_256x32_checker model: FAIL, no comparison ran (exit $$code, log $(2)/sim.log)"; result=1; fi ;; \
	    *) line="sixmacro-proof sram_256x32_checker model: FAIL (exit $$code, $${counts:-no comparison}, log $(2)/sim.log)"; result=1 ;; \
	esac; \
	echo "$$line"; echo "$$line" >> $(SIXMACRO_PROOF_RESULTS); exit $$result
endef

sixmacro-proof-model:
	$(call sixmacro_model_test,tests/unit_proofs/sram_256x32_checker.sv,$(SIXMACRO_MODEL_DIR),proof)

sixmacro-proof-case-model:
	@mkdir -p $(SIXMACRO_MODEL_DIR)_fault
	@sed -f tests/unit_proofs/faults/sram_256x32_checker_early.sed tests/unit_proofs/sram_256x32_checker.sv \
	    > $(SIXMACRO_MODEL_DIR)_fault/sram_256x32_checker.sv
	@if cmp -s tests/unit_proofs/sram_256x32_checker.sv $(SIXMACRO_MODEL_DIR)_fault/sram_256x32_checker.sv; then \
	    echo "sixmacro-proof-case-model: the patch sram_256x32_checker_early no longer applies"; exit 1; fi
	$(call sixmacro_model_test,$(SIXMACRO_MODEL_DIR)_fault/sram_256x32_checker.sv,$(SIXMACRO_MODEL_DIR)_fault,fault)

# Flip-flop memory against the SRAM wrapper, at 128 and 64 words
# From equal contents (words128, words64), and from any contents with the
# read data compared where both last wrote the word alike (any_contents),
# which the fine FFT's proof takes as given.
$(addprefix sixmacro-proof-flop-memory-,$(FLOP_MEMORY_PROOFS)): sixmacro-proof-flop-memory-%:
	@mkdir -p $(SIXMACRO_PROOFS_DIR)
	@$(SIXMACRO_PROOF_TASK) proof flop_memory tests/unit_proofs/flop_memory.sby $* \
	    $(SIXMACRO_PROOFS_DIR)/flop_memory_$* $(SIXMACRO_PROOF_RESULTS)

$(addprefix sixmacro-proof-case-flop-memory-,$(FLOP_MEMORY_CASES)): sixmacro-proof-case-flop-memory-%: sixmacro-proof-faults
	@$(SIXMACRO_PROOF_TASK) fault flop_memory tests/unit_proofs/flop_memory.sby $* \
	    $(SIXMACRO_PROOFS_DIR)/flop_memory_$* $(SIXMACRO_PROOF_RESULTS)

# Fine FFT against release 4.0's, with resets on any cycle
# rules proves the one-word rule and the address bits of F2, F3 and F4;
# valid_f3, valid_f4 and valid_output prove the claim along the data path,
# each taking the parts before it as proved.
$(addprefix sixmacro-proof-fft64-,$(FFT64_SIXMACRO_PROOFS)): sixmacro-proof-fft64-%:
	@mkdir -p $(SIXMACRO_PROOFS_DIR)
	@$(SIXMACRO_PROOF_TASK) proof fft64_sixmacro tests/unit_proofs/fft64_sixmacro.sby $* \
	    $(SIXMACRO_PROOFS_DIR)/fft64_sixmacro_$* $(SIXMACRO_PROOF_RESULTS)

$(addprefix sixmacro-proof-case-fft64-,$(FFT64_SIXMACRO_CASES)): sixmacro-proof-case-fft64-%: sixmacro-proof-faults
	@$(SIXMACRO_PROOF_TASK) fault fft64_sixmacro tests/unit_proofs/fft64_sixmacro.sby $* \
	    $(SIXMACRO_PROOFS_DIR)/fft64_sixmacro_$* $(SIXMACRO_PROOF_RESULTS)
