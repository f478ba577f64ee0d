# Read-back of the hand-off views

READBACK_HANDOFF ?= $(BUILD)/handoff
READBACK_WORK = $(BUILD)/readback
READBACK_CASES = $(BUILD)/readback_case
READBACK_RUN = THREADS=$(THREADS) VIEWS_DIR=$(VIEWS_DIR) scripts/readback.sh

.PHONY: handoff-check

# Read the views as the chip does, and time the models against the flat block
handoff-check: $(VIEW_FILES)
	$(READBACK_RUN) $(READBACK_HANDOFF) $(READBACK_WORK)
