# Skew schedule table from the skew report

SKEW_SCHEDULE_REPORTS ?= $(METAL_REPORTS)
SKEW_SCHEDULE_SS = $(SKEW_SCHEDULE_REPORTS)/skew_6_final_ss.rpt
SKEW_SCHEDULE_FF = $(SKEW_SCHEDULE_REPORTS)/skew_6_final_ff.rpt
SKEW_SCHEDULE_DOC = doc/skew_schedule.rst
SKEW_SCHEDULE_WORK ?= $(abspath $(or $(BUILD),build))/skew_schedule

.PHONY: skew-schedule skew-schedule-case

# Write the table of the routed design, naming its run and commit
# The reports are not rebuilt here: run make skew-report on the final layout first.
skew-schedule:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "skew-schedule: give RUN=name and COMMIT=hash"; exit 1; }
	scripts/skew_schedule_table.py --ss $(SKEW_SCHEDULE_SS) --ff $(SKEW_SCHEDULE_FF) \
	    --run $(RUN) --commit $(COMMIT) --output $(SKEW_SCHEDULE_DOC)

# Show the generator refusing a missing group, an unparsed line and a missing file
skew-schedule-case:
	WORK=$(SKEW_SCHEDULE_WORK)/cases tests/cases/skew_schedule_bad_reports.sh $(SKEW_SCHEDULE_SS) $(SKEW_SCHEDULE_FF)
