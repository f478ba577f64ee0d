# Read-back of the hand-off views

READBACK_HANDOFF ?= $(HANDOFF_BUILD)/handoff
READBACK_WORK = $(HANDOFF_BUILD)/readback
READBACK_CASES = $(HANDOFF_BUILD)/readback_case
READBACK_RUN = THREADS=$(THREADS) VIEWS_DIR=$(VIEWS_DIR) scripts/readback.sh

.PHONY: handoff-check handoff-check-case

# Read the views as the chip does, and time the models against the flat block
handoff-check: $(VIEW_FILES)
	$(READBACK_RUN) $(READBACK_HANDOFF) $(READBACK_WORK)

# Each bad copy of the views must fail the read-back with a message of its
# own, one that the views as handed off do not give
define readback_case
	@echo "handoff-check-case: $(1)"
	@tests/cases/readback_$(1).sh $(abspath $(READBACK_HANDOFF)) $(READBACK_CASES)/$(1)/views
	@if $(READBACK_RUN) $(READBACK_CASES)/$(1)/views $(READBACK_CASES)/$(1)/work > $(READBACK_CASES)/$(1).log 2>&1; then \
	    cat $(READBACK_CASES)/$(1).log; echo "handoff-check-case: FAIL, $(1) passed"; exit 1; fi
	@grep '^readback: FAIL ' $(READBACK_CASES)/$(1).log | grep -v -x -F -f $(READBACK_CASES)/baseline.txt \
	    > $(READBACK_CASES)/$(1).new || true
	@head -n 5 $(READBACK_CASES)/$(1).new
	@grep -q -E '$(2)' $(READBACK_CASES)/$(1).new \
	    || { echo "handoff-check-case: FAIL, $(1) gave no new '$(2)'"; exit 1; }

endef

# The views as handed off give the baseline of failures, if any
handoff-check-case: $(VIEW_FILES)
	@rm -rf $(READBACK_CASES) && mkdir -p $(READBACK_CASES)
	@echo "handoff-check-case: baseline on $(READBACK_HANDOFF)"
	@$(READBACK_RUN) $(READBACK_HANDOFF) $(READBACK_CASES)/baseline > $(READBACK_CASES)/baseline.log 2>&1; \
	    grep '^readback: FAIL ' $(READBACK_CASES)/baseline.log > $(READBACK_CASES)/baseline.txt; \
	    grep -q '^readback: step 4' $(READBACK_CASES)/baseline.log \
	    || { tail -n 20 $(READBACK_CASES)/baseline.log; echo "handoff-check-case: the baseline did not finish"; exit 1; }; \
	    echo "handoff-check-case: baseline has $$(wc -l < $(READBACK_CASES)/baseline.txt) failures"
	$(call readback_case,lef_pin_missing,port rd_last is missing from LEF$$)
	$(call readback_case,ff_model_is_ss,spadebill_func_ff_n40C_1v95.lib holds library spadebill_func_ss_100C_1v60)
	$(call readback_case,ff_model_is_ss_renamed,func ff_n40C_1v95: port .* slack .* [+-][0-9][0-9][0-9][0-9]+ ps$$)
	$(call readback_case,min_spef_missing,spadebill_min.spef is missing or empty)
	$(call readback_case,reset_arc_optimistic,func ss_100C_1v60: port rst_core_n setup slack .* [+](9[5-9]|10[0-5]) ps$$)
	$(call readback_case,reset_pin_untimed,func ss_100C_1v60: port rst_core_n is bounded by set_max_delay in the constraints)
	@echo "handoff-check-case: PASS, every bad copy was refused"
