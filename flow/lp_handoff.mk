# Low-power revision hand-off

# Final layout
# LP_LAYOUT (flow/handoff.mk) names the folder that holds the revision's
# route and flow folders, build/grade_lp unless a copy of a final layout is
# named.

# Work folder of the abstract's comparison
ifeq ($(GRADE),lp)
PIN_COMPARE_WORK = $(abspath $(LP_LAYOUT))/pin_compare
endif

# Hand-off views, their read-back and the failing cases
# The abstract must be release 1.2's: every pin of release 1.2's table at its
# place, on its layer and with its shapes, and the size of release 1.2's die.
.PHONY: handoff-lp handoff-case-lp handoff-check-lp handoff-check-case-lp
handoff-lp handoff-case-lp handoff-check-case-lp:
	$(MAKE) GRADE=lp $(patsubst %-lp,%,$@)

handoff-check-lp:
	$(MAKE) GRADE=lp handoff-check pin-compare-lef pin-compare-lef-case

