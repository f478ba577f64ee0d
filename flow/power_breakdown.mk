# Power by unit and class from sign-off's per-instance table

# Release 1.2: the sign-off folder of make signoff
POWER_SIGNOFF_DIR ?= build/signoff/$(TOP)
POWER_LIMITS ?= signoff/$(TOP).limits.toml
POWER_TABLE ?= $(BUILD)/power/breakdown.tsv
POWER_DOC ?=
POWER_TITLE ?= Workload power at tt by unit and class, mW

.PHONY: power-breakdown power-breakdown-case
power-breakdown:
	@mkdir -p $(dir $(POWER_TABLE))
	scripts/power_breakdown.py $(POWER_SIGNOFF_DIR) --limits $(POWER_LIMITS) --tsv $(POWER_TABLE) \
	    $(if $(POWER_DOC),--rst $(POWER_DOC) --title "$(POWER_TITLE)")

# Each bad input must be refused with its message
POWER_CASE_DIR = $(BUILD)/power/case

define power_case
	@echo "power-breakdown-case: $(1)"
	@if scripts/power_breakdown.py $(POWER_CASE_DIR)/$(1) --limits $(POWER_LIMITS) --tsv $(POWER_CASE_DIR)/$(1).tsv \
	    > $(POWER_CASE_DIR)/$(1).log 2>&1; then cat $(POWER_CASE_DIR)/$(1).log; \
	    echo "power-breakdown-case: FAIL, $(1) passed"; exit 1; fi
	@cat $(POWER_CASE_DIR)/$(1).log
	@grep -q '$(2)' $(POWER_CASE_DIR)/$(1).log || { echo "power-breakdown-case: FAIL, $(1) gave no '$(2)'"; exit 1; }

endef

power-breakdown-case:
	@rm -rf $(POWER_CASE_DIR)
	@for case in missing empty unparsed short; do \
	    mkdir -p $(POWER_CASE_DIR)/$$case/power $(POWER_CASE_DIR)/$$case/layout; \
	    ln -s $(abspath $(POWER_SIGNOFF_DIR))/layout/final.v $(POWER_CASE_DIR)/$$case/layout/final.v; \
	    ln -s $(abspath $(POWER_SIGNOFF_DIR))/report.json $(POWER_CASE_DIR)/$$case/report.json; \
	done
	head -n 1 $(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_CASE_DIR)/empty/power/instances.tsv
	sed '2s/\t[^\t]*$$/\t0.1x/' $(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_CASE_DIR)/unparsed/power/instances.tsv
	awk -F'\t' '!done && $$1 ~ /^u_pfb/ { done = 1; next } { print }' $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	    > $(POWER_CASE_DIR)/short/power/instances.tsv
	$(call power_case,missing,cannot read)
	$(call power_case,empty,no instances)
	$(call power_case,unparsed,unparsed value)
	$(call power_case,short,have no power)
	@echo "power-breakdown-case: PASS, every bad table was refused"
