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
