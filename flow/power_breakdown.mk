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

# Release 1.2's table in the specification, from the sign-off of make signoff
POWER_GROUPS_1_2 = --group "pfb history, 48 words=^u_pfb\.history" \
    --group "fft16 lines of 8 and 4 words=^u_fft16\.u_delay[12]\." \
    --group "fft16 lines of 2 and 1 words=^u_fft16\.u_delay[34]\." \
    --group "fft64 lines of 32 and 16 words=^u_fft64\.u_delay[56]\."

.PHONY: power-breakdown-1.2
power-breakdown-1.2:
	@mkdir -p $(BUILD)/power
	scripts/power_breakdown.py build/signoff/$(TOP) --limits signoff/$(TOP).limits.toml \
	    --tsv $(BUILD)/power/release_1_2.tsv --rst doc/power_release_1_2.rst \
	    --title "Release 1.2, workload power at tt by unit and class, mW" $(POWER_GROUPS_1_2)

# The revision's table, with the words and read registers of its lines
LP_POWER_DIR ?= build/grade_lp/signoff-power
POWER_GROUPS_LP = --group "pfb line words, 3 x 16=^u_pfb\.g_line\[[0-9]+\]\.g_word\[" \
    --group "pfb read registers, 3=^u_pfb\.g_line\[[0-9]+\]\.read_word" \
    --group "fft16 words of the 8- and 4-word lines=^u_fft16\.u_delay[12]\.g_word\[" \
    --group "fft16 read registers and pointers=^u_fft16\.u_delay[12]\.(read_data|pointer)" \
    --group "fft16 lines of 2 and 1 words=^u_fft16\.u_delay[34]\." \
    --group "fft64 words of the 32- and 16-word lines=^u_fft64\.u_delay[56]\.g_word\[" \
    --group "fft64 read registers and pointers=^u_fft64\.u_delay[56]\.(read_data|pointer)"
POWER_LP_DOC ?= doc/power_lp.rst
POWER_LP_TITLE ?= Low-power revision, workload power at tt by unit and class, mW

.PHONY: power-breakdown-lp-doc
power-breakdown-lp-doc:
	@mkdir -p $(BUILD)/power
	scripts/power_breakdown.py $(LP_POWER_DIR) --limits signoff/$(TOP)_lp.limits.toml \
	    --tsv $(BUILD)/power/lp.tsv --rst $(POWER_LP_DOC) --title "$(POWER_LP_TITLE)" $(POWER_GROUPS_LP)
