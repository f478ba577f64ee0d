# Lock-step simulation

# Release 1.2 and a second core take the same stimulus, and every output port
# but scan_out is compared at every rising edge of clk_core, clk_cfg and
# clk_rd in functional mode. LOCKSTEP_SIDE=revision puts the low-power
# revision (design_lp.json) beside release 1.2, and LOCKSTEP_SIDE=release
# puts release 1.2 beside itself, which must pass whatever the revision's state.
LOCKSTEP_DIR = build/lockstep
LOCKSTEP_SIDE ?= revision

# Three runs at a time, because each keeps about one and a half cores busy
LOCKSTEP_JOBS ?= 3
LOCKSTEP_RUN = SIMULATOR="$(SIMULATOR_ONE_THREAD)" scripts/lockstep_sim.sh

# Runs as seed-reset_every: each seed with the mean clk_core cycles between
# two reset events, dense, moderate or sparse
LOCKSTEP_SEEDS ?= 1-20000 2-5000 3-20000 4-100000 5-20000 6-5000 7-20000 8-100000
LOCKSTEP_CYCLES ?= 10000000
LOCKSTEP_SHORT_SEEDS ?= 101-20000 102-5000
LOCKSTEP_SHORT_CYCLES ?= 5000000

# Planted case: a one-cycle delay on one port of each clock's domain
LOCKSTEP_CASE_SEED = 7
LOCKSTEP_CASE_CYCLES = 2000000
LOCKSTEP_CASE_FROM = 400000
LOCKSTEP_CASE_PORTS = rd_last axil_rdata

.PHONY: lockstep lockstep-short lockstep-case

# One run, named form-seed-reset_every-cycles (form full or short)
lockstep-run-%:
	@$(LOCKSTEP_RUN) $(LOCKSTEP_SIDE) $(LOCKSTEP_DIR)/$* +seed=$(word 2,$(subst -, ,$*)) \
	    +reset_every=$(word 3,$(subst -, ,$*)) +cycles=$(word 4,$(subst -, ,$*))

# Run a form's seeds side by side, then list each run's end and gather the
# first differences
define lockstep_form
	@rm -rf $(LOCKSTEP_DIR)/$(1)-* $(LOCKSTEP_DIR)/FIRST_DIFF.txt
	@mkdir -p $(LOCKSTEP_DIR)
	@echo "$(1): release 1.2 against the $(LOCKSTEP_SIDE) side, seeds $(2), $(3) clk_core cycles each"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(LOCKSTEP_JOBS) \
	    $(foreach run,$(2),lockstep-run-$(1)-$(run)-$(3)) || status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	for run in $(foreach run,$(2),$(LOCKSTEP_DIR)/$(1)-$(run)-$(3)); do \
	    grep -hE '^(lockstep: seed [0-9]+ end|LOCKSTEP (PASS|FAIL))' $$run/run.log 2>/dev/null \
	        || echo "$(1): no result in $$run/run.log"; \
	done; \
	cat $(LOCKSTEP_DIR)/$(1)-*/FIRST_DIFF.txt > $(LOCKSTEP_DIR)/FIRST_DIFF.txt 2>/dev/null \
	    || rm -f $(LOCKSTEP_DIR)/FIRST_DIFF.txt; \
	if [ $$status -ne 0 ]; then \
	    [ -f $(LOCKSTEP_DIR)/FIRST_DIFF.txt ] && echo "$(1): first differences in $(LOCKSTEP_DIR)/FIRST_DIFF.txt"; \
	    echo "$(1): FAIL"; exit 1; \
	fi
	@echo "$(1): PASS"
endef

lockstep:
	$(call lockstep_form,full,$(LOCKSTEP_SEEDS),$(LOCKSTEP_CYCLES))

lockstep-short:
	$(call lockstep_form,short,$(LOCKSTEP_SHORT_SEEDS),$(LOCKSTEP_SHORT_CYCLES))

# Show the comparison failing on a planted difference
# Release 1.2 runs beside itself, first as it is, which must pass, then with
# each port of LOCKSTEP_CASE_PORTS delayed by a cycle on one side, which must
# fail at that port with both values.
lockstep-case:
	@rm -rf $(LOCKSTEP_DIR)/case
	@mkdir -p $(LOCKSTEP_DIR)/case
	@echo "lockstep-case: release 1.2 beside itself, seed $(LOCKSTEP_CASE_SEED), no plant"
	@$(LOCKSTEP_RUN) release $(LOCKSTEP_DIR)/case/clean +seed=$(LOCKSTEP_CASE_SEED) \
	    +cycles=$(LOCKSTEP_CASE_CYCLES) > $(LOCKSTEP_DIR)/case/clean.log 2>&1 \
	    || { tail -n 20 $(LOCKSTEP_DIR)/case/clean.log; echo "lockstep-case: FAIL, the run without a plant failed"; exit 1; }
	@grep -h '^lockstep: seed [0-9]* end' $(LOCKSTEP_DIR)/case/clean.log
	@for port in $(LOCKSTEP_CASE_PORTS); do \
	    echo "lockstep-case: $$port delayed by one cycle from clk_core cycle $(LOCKSTEP_CASE_FROM)"; \
	    if $(LOCKSTEP_RUN) release $(LOCKSTEP_DIR)/case/$$port +seed=$(LOCKSTEP_CASE_SEED) \
	        +cycles=$(LOCKSTEP_CASE_CYCLES) +plant=$$port +plant_from=$(LOCKSTEP_CASE_FROM) \
	        > $(LOCKSTEP_DIR)/case/$$port.log 2>&1; then \
	        echo "lockstep-case: FAIL, the run with $$port delayed passed"; exit 1; \
	    fi; \
	    grep -E "^(LOCKSTEP FAIL at|lockstep: difference)" $(LOCKSTEP_DIR)/case/$$port.log; \
	    grep -q "^LOCKSTEP FAIL at .*: $$port differs" $(LOCKSTEP_DIR)/case/$$port.log \
	        || { tail -n 20 $(LOCKSTEP_DIR)/case/$$port.log; echo "lockstep-case: FAIL, the run did not fail on $$port"; exit 1; }; \
	    grep -q "^lockstep: difference $$port at .*release 1.2 .*, revision " $(LOCKSTEP_DIR)/case/$$port/FIRST_DIFF.txt \
	        || { echo "lockstep-case: FAIL, no values of $$port in $(LOCKSTEP_DIR)/case/$$port/FIRST_DIFF.txt"; exit 1; }; \
	    echo "lockstep-case: the run failed on $$port as planted"; \
	done
	@echo "lockstep-case: PASS, every planted difference was seen"

# Six-macro derivative against release 4.0
# The same bench and stimulus put release 4.0 (design_lp.json, its top
# renamed in a build copy) beside the six-macro derivative
# (design_sixmacro.json). The seeds are those of the revision's forms, so that
# release 1.2, release 4.0 and the derivative meet the same stimulus.
LOCKSTEP_SIXMACRO_DIR = build/lockstep_sixmacro
LOCKSTEP_SIXMACRO_JOBS ?= 3
LOCKSTEP_SIXMACRO_SEEDS ?= $(LOCKSTEP_SEEDS)
LOCKSTEP_SIXMACRO_CYCLES ?= $(LOCKSTEP_CYCLES)
LOCKSTEP_SIXMACRO_SHORT_SEEDS ?= 101-20000 102-5000 103-100000
LOCKSTEP_SIXMACRO_SHORT_CYCLES ?= 4000000

.PHONY: lockstep-sixmacro lockstep-sixmacro-short lockstep-sixmacro-case

lockstep-sixmacro-run-%:
	@$(LOCKSTEP_RUN) sixmacro $(LOCKSTEP_SIXMACRO_DIR)/$* +seed=$(word 2,$(subst -, ,$*)) \
	    +reset_every=$(word 3,$(subst -, ,$*)) +cycles=$(word 4,$(subst -, ,$*))

define lockstep_sixmacro_form
	@rm -rf $(LOCKSTEP_SIXMACRO_DIR)/$(1)-* $(LOCKSTEP_SIXMACRO_DIR)/FIRST_DIFF.txt
	@mkdir -p $(LOCKSTEP_SIXMACRO_DIR)
	@echo "sixmacro $(1): release 4.0 against the six-macro derivative, seeds $(2), $(3) clk_core cycles each"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(LOCKSTEP_SIXMACRO_JOBS) \
	    $(foreach run,$(2),lockstep-sixmacro-run-$(1)-$(run)-$(3)) || status=$$?; \
	echo "sixmacro $(1): $$(( $$(date +%s) - start )) s"; \
	for run in $(foreach run,$(2),$(LOCKSTEP_SIXMACRO_DIR)/$(1)-$(run)-$(3)); do \
	    grep -hE '^(lockstep: seed [0-9]+ end|lockstep: seed [0-9]+ FFT|LOCKSTEP (PASS|FAIL))' $$run/run.log 2>/dev/null \
	        || echo "sixmacro $(1): no result in $$run/run.log"; \
	done; \
	cat $(LOCKSTEP_SIXMACRO_DIR)/$(1)-*/FIRST_DIFF.txt > $(LOCKSTEP_SIXMACRO_DIR)/FIRST_DIFF.txt 2>/dev/null \
	    || rm -f $(LOCKSTEP_SIXMACRO_DIR)/FIRST_DIFF.txt; \
	if [ $$status -ne 0 ]; then \
	    [ -f $(LOCKSTEP_SIXMACRO_DIR)/FIRST_DIFF.txt ] && echo "sixmacro $(1): first differences in $(LOCKSTEP_SIXMACRO_DIR)/FIRST_DIFF.txt"; \
	    echo "sixmacro $(1): FAIL"; exit 1; \
	fi
	@echo "sixmacro $(1): PASS"
endef

lockstep-sixmacro:
	$(call lockstep_sixmacro_form,full,$(LOCKSTEP_SIXMACRO_SEEDS),$(LOCKSTEP_SIXMACRO_CYCLES))

lockstep-sixmacro-short:
	$(call lockstep_sixmacro_form,short,$(LOCKSTEP_SIXMACRO_SHORT_SEEDS),$(LOCKSTEP_SIXMACRO_SHORT_CYCLES))

# Show the comparison failing on a planted difference
# The plant goes on the pair that the forms above run: release 4.0 beside the
# derivative, first without a plant, which must pass, then with each port of
# LOCKSTEP_CASE_PORTS delayed by a cycle on the derivative's side, which must
# fail at that port with both values. An upset of one F3 word must then fail
# the watch on the fine FFTs.
# Plant an upset, expect the failure message
define lockstep_sixmacro_upset
if $(LOCKSTEP_RUN) sixmacro $(LOCKSTEP_SIXMACRO_DIR)/case/$(1) +seed=$(LOCKSTEP_CASE_SEED) \
	    +cycles=$(LOCKSTEP_CASE_CYCLES) +plant=$(1) +plant_from=$(LOCKSTEP_CASE_FROM) \
	    > $(LOCKSTEP_SIXMACRO_DIR)/case/$(1).log 2>&1; then \
	    echo "lockstep-sixmacro-case: FAIL, the run with an upset F3 word passed"; exit 1; \
	fi; \
	grep -E "^(lockstep: planted upset|LOCKSTEP FAIL at|lockstep: difference [a-z_]*:? )" $(LOCKSTEP_SIXMACRO_DIR)/case/$(1).log | head -n 4; \
	grep -qE "^LOCKSTEP FAIL at .*: $(2)" $(LOCKSTEP_SIXMACRO_DIR)/case/$(1).log \
	    || { tail -n 20 $(LOCKSTEP_SIXMACRO_DIR)/case/$(1).log; echo "lockstep-sixmacro-case: FAIL, the run did not fail at $(3)"; exit 1; }; \
	echo "lockstep-sixmacro-case: the run failed at $(3) as planted"
endef

lockstep-sixmacro-case:
	@rm -rf $(LOCKSTEP_SIXMACRO_DIR)/case
	@mkdir -p $(LOCKSTEP_SIXMACRO_DIR)/case
	@echo "lockstep-sixmacro-case: release 4.0 beside the six-macro derivative, seed $(LOCKSTEP_CASE_SEED), no plant"
	@$(LOCKSTEP_RUN) sixmacro $(LOCKSTEP_SIXMACRO_DIR)/case/clean +seed=$(LOCKSTEP_CASE_SEED) \
	    +cycles=$(LOCKSTEP_CASE_CYCLES) > $(LOCKSTEP_SIXMACRO_DIR)/case/clean.log 2>&1 \
	    || { tail -n 20 $(LOCKSTEP_SIXMACRO_DIR)/case/clean.log; echo "lockstep-sixmacro-case: FAIL, the run without a plant failed"; exit 1; }
	@grep -h '^lockstep: seed [0-9]* end' $(LOCKSTEP_SIXMACRO_DIR)/case/clean.log
	@for port in $(LOCKSTEP_CASE_PORTS); do \
	    echo "lockstep-sixmacro-case: $$port delayed by one cycle from clk_core cycle $(LOCKSTEP_CASE_FROM)"; \
	    if $(LOCKSTEP_RUN) sixmacro $(LOCKSTEP_SIXMACRO_DIR)/case/$$port +seed=$(LOCKSTEP_CASE_SEED) \
	        +cycles=$(LOCKSTEP_CASE_CYCLES) +plant=$$port +plant_from=$(LOCKSTEP_CASE_FROM) \
	        > $(LOCKSTEP_SIXMACRO_DIR)/case/$$port.log 2>&1; then \
	        echo "lockstep-sixmacro-case: FAIL, the run with $$port delayed passed"; exit 1; \
	    fi; \
	    grep -E "^(LOCKSTEP FAIL at|lockstep: difference)" $(LOCKSTEP_SIXMACRO_DIR)/case/$$port.log; \
	    grep -q "^LOCKSTEP FAIL at .*: $$port differs" $(LOCKSTEP_SIXMACRO_DIR)/case/$$port.log \
	        || { tail -n 20 $(LOCKSTEP_SIXMACRO_DIR)/case/$$port.log; echo "lockstep-sixmacro-case: FAIL, the run did not fail on $$port"; exit 1; }; \
	    grep -q "^lockstep: difference $$port at .*release 4.0 .*, six-macro derivative " $(LOCKSTEP_SIXMACRO_DIR)/case/$$port/FIRST_DIFF.txt \
	        || { echo "lockstep-sixmacro-case: FAIL, no values of $$port in $(LOCKSTEP_SIXMACRO_DIR)/case/$$port/FIRST_DIFF.txt"; exit 1; }; \
	    echo "lockstep-sixmacro-case: the run failed on $$port as planted"; \
	done
	@echo "lockstep-sixmacro-case: F3 word 5 of the derivative inverted once at clk_core cycle $(LOCKSTEP_CASE_FROM)"
	@$(call lockstep_sixmacro_upset,f3_word,the fine FFT's output differs,the fine FFT)
	@echo "lockstep-sixmacro-case: the same upset with the watch on the fine FFTs left out"
	@$(call lockstep_sixmacro_upset,f3_word_ports,(axil_[a-z]*|irq|rd_[a-z]*) differs,a port)
	@echo "lockstep-sixmacro-case: PASS, every planted difference was seen"
