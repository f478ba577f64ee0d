# clk_cfg alignment window

CROSSING_WINDOW_NS ?= 0.17

# Hold the crossings in the timing figures to the window
.PHONY: crossing-window
crossing-window:
	scripts/crossing_window.py $(FIGURES_DIR)/timing.tsv --window $(CROSSING_WINDOW_NS)

# The 100 MHz grade's routed layout before its crossing hold ECO (run 03), whose
# clk_core to clk_cfg hold at ff is under the window. Its parasitics come from
# sign-off's extraction alone, on a configuration whose layout is that DEF.
CROSSING_CASE_DIR ?= build/crossing_window_case
CROSSING_CASE_CONFIG = signoff/$(TOP)_100_route_03.toml
CROSSING_CASE_DEF = build/grade_100/route/results/sky130hd/spadebill/base/6_final.def
CROSSING_CASE_SPEF_DIR = $(CROSSING_CASE_DIR)/signoff/parasitics
CROSSING_CASE_FIGURES = $(CROSSING_CASE_DIR)/figures/timing.tsv

# Extract run 03's parasitics
# The DEF is no prerequisite, so that no flow stage of the grade is run again.
$(CROSSING_CASE_SPEF_DIR)/ss_100C_1v60.spef: $(CROSSING_CASE_CONFIG)
	@[ -f $(CROSSING_CASE_DEF) ] || { echo "crossing-window-case: $(CROSSING_CASE_DEF) is missing, build the 100 MHz grade first"; exit 1; }
	@mkdir -p $(CROSSING_CASE_DIR)
	@echo "crossing-window-case: sign-off's parasitics of $(CROSSING_CASE_DEF)"
	signoff run $(CROSSING_CASE_CONFIG) --only parasitics --out $(CROSSING_CASE_DIR)/signoff -j $(THREADS)
	@[ -s $(CROSSING_CASE_SPEF_DIR)/ff_n40C_1v95.spef ] && [ -s $@ ]

# Show the check failing on run 03 and refusing figures that it cannot judge
.PHONY: crossing-window-case
crossing-window-case: $(CROSSING_CASE_SPEF_DIR)/ss_100C_1v60.spef
	$(MAKE) --no-print-directory GRADE=100 timing-figures FINAL_DEF=$(abspath $(CROSSING_CASE_DEF)) \
	    FIGURES_SPEF_DIR=$(abspath $(CROSSING_CASE_SPEF_DIR)) FIGURES_DIR=$(abspath $(CROSSING_CASE_DIR))/figures
	@echo "crossing-window-case: run 03, window $(CROSSING_WINDOW_NS) ns"
	@scripts/crossing_window.py $(CROSSING_CASE_FIGURES) --window $(CROSSING_WINDOW_NS) > $(CROSSING_CASE_DIR)/run_03.log; \
	    status=$$?; cat $(CROSSING_CASE_DIR)/run_03.log; \
	    [ $$status = 1 ] || { echo "crossing-window-case: FAIL, the check ended with status $$status, not 1"; exit 1; }
	@grep -Eq 'FAIL, under the [0-9.]+ ns window: clk_core to clk_cfg hold at ff_n40C_1v95 [+-][0-9.]+ ns \(u_dump\.lost_toggle[^ ]* -> u_cfg_regs\.lost_seen[^ )]*\)$$' \
	    $(CROSSING_CASE_DIR)/run_03.log \
	    || { echo "crossing-window-case: FAIL, the check did not fail on u_dump.lost_toggle to u_cfg_regs.lost_seen alone"; exit 1; }

# Spoil the case's figures: a file that is missing, and a crossing row
# removed, untimed, unconstrained, with a garbled slack or cut short
	@mkdir -p $(CROSSING_CASE_DIR)/refused
	@rm -f $(CROSSING_CASE_DIR)/refused/none.tsv
	@awk -F'\t' '!($$1 == "func" && $$2 == "ff_n40C_1v95" && $$3 == "clk_cfg to clk_core" && $$4 == "hold")' \
	    $(CROSSING_CASE_FIGURES) > $(CROSSING_CASE_DIR)/refused/missing.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "func" && $$2 == "ss_100C_1v60" && $$3 == "clk_cfg to clk_core" && $$4 == "setup" \
	    { $$5 = "untimed"; $$6 = "-"; $$7 = "-" } { print }' $(CROSSING_CASE_FIGURES) > $(CROSSING_CASE_DIR)/refused/untimed.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "func" && $$2 == "ss_100C_1v60" && $$3 == "clk_core to clk_cfg" && $$4 == "setup" \
	    { $$5 = "unconstrained"; $$6 = "-"; $$7 = "-" } { print }' $(CROSSING_CASE_FIGURES) > $(CROSSING_CASE_DIR)/refused/unconstrained.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "func" && $$2 == "ff_n40C_1v95" && $$3 == "clk_core to clk_cfg" && $$4 == "hold" \
	    { $$5 = $$5 "x" } { print }' $(CROSSING_CASE_FIGURES) > $(CROSSING_CASE_DIR)/refused/garbled.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "func" && $$2 == "ff_n40C_1v95" && $$3 == "clk_core to clk_cfg" && $$4 == "hold" \
	    { NF = 5 } { print }' $(CROSSING_CASE_FIGURES) > $(CROSSING_CASE_DIR)/refused/cut.tsv
	@for spoiled in none missing untimed unconstrained garbled cut; do \
	    scripts/crossing_window.py $(CROSSING_CASE_DIR)/refused/$$spoiled.tsv > $(CROSSING_CASE_DIR)/refused/$$spoiled.log; \
	    status=$$?; \
	    [ $$status = 2 ] || { echo "crossing-window-case: FAIL, $$spoiled figures ended with status $$status, not 2"; exit 1; }; \
	    echo "crossing-window-case: $$spoiled figures refused: $$(tail -1 $(CROSSING_CASE_DIR)/refused/$$spoiled.log)"; \
	done
	@echo "crossing-window-case: PASS, run 03 fails on u_dump.lost_toggle to u_cfg_regs.lost_seen and spoiled figures are refused"
