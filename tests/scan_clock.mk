# Capture-mode clock simulation

# Release 1.2's source list in the 90 MHz grade, each other grade's own
SCAN_CLOCK_DESIGN = $(if $(filter 90,$(GRADE)),design.json,$(BASE_DESIGN))
SCAN_CLOCK_DIR = build/scan_clock/$(basename $(SCAN_CLOCK_DESIGN))
SCAN_CLOCK_RUN = SIMULATOR="$(SIMULATOR)" scripts/scan_clock_sim.sh

# Planted cases: scan_clk inverted at one multiplexer or at all three, and the
# report that must name it
SCAN_CLOCK_PLANTS = cfg core rd all
SCAN_CLOCK_OFF_EDGE = changed at [0-9.]* ns, [0-9.]* ns after the last scan_clk rising edge
SCAN_CLOCK_SEEN_cfg = ^scan clock: (axil_[a-z]*|irq) $(SCAN_CLOCK_OFF_EDGE)
SCAN_CLOCK_SEEN_rd = ^scan clock: rd_[a-z]* $(SCAN_CLOCK_OFF_EDGE)
SCAN_CLOCK_SEEN_core = ^scan clock: [a-z_]* differs between the two input phases
SCAN_CLOCK_SEEN_all = ^scan clock: [a-z_]* $(SCAN_CLOCK_OFF_EDGE)

.PHONY: scan-clock scan-clock-case

# Two cores in capture mode, test_mode high and scan_en low, with the
# functional clocks still running. An output change off a scan_clk rising
# edge fails, and so does a difference between the core whose inputs change a
# quarter period after the edge and the one whose inputs change three quarters
# after it, or a wrong or missing register, load, interrupt or frame response.
scan-clock:
	@echo "scan-clock: $(SCAN_CLOCK_DESIGN) in capture mode"
	@WORK=$(SCAN_CLOCK_DIR)/clean $(SCAN_CLOCK_RUN) $(SCAN_CLOCK_DESIGN)

# Each planted inversion must fail the run with its own report
define scan_clock_case
	@echo "scan-clock-case: scan_clk inverted at $(1) of $(SCAN_CLOCK_DESIGN)"
	@if WORK=$(SCAN_CLOCK_DIR)/case_$(1) $(SCAN_CLOCK_RUN) $(SCAN_CLOCK_DESIGN) $(1) \
	    > $(SCAN_CLOCK_DIR)/case_$(1).log 2>&1; then \
	    tail -n 20 $(SCAN_CLOCK_DIR)/case_$(1).log; \
	    echo "scan-clock-case: FAIL, the run with scan_clk inverted at $(1) passed"; exit 1; fi
	@grep -q '^SCAN CLOCK FAIL: ' $(SCAN_CLOCK_DIR)/case_$(1).log \
	    || { tail -n 20 $(SCAN_CLOCK_DIR)/case_$(1).log; echo "scan-clock-case: FAIL, no failure line for $(1)"; exit 1; }
	@grep -E '$(SCAN_CLOCK_SEEN_$(1))' $(SCAN_CLOCK_DIR)/case_$(1).log | head -n 3
	@grep -E '^SCAN CLOCK FAIL: ' $(SCAN_CLOCK_DIR)/case_$(1).log
	@grep -qE '$(SCAN_CLOCK_SEEN_$(1))' $(SCAN_CLOCK_DIR)/case_$(1).log \
	    || { echo "scan-clock-case: FAIL, the run did not report the inversion at $(1)"; exit 1; }
	@echo "scan-clock-case: seen to fail with scan_clk inverted at $(1)"

endef

scan-clock-case:
	@mkdir -p $(SCAN_CLOCK_DIR)
	$(foreach plant,$(SCAN_CLOCK_PLANTS),$(call scan_clock_case,$(plant)))
	@echo "scan-clock-case: PASS, every planted inversion was seen"
