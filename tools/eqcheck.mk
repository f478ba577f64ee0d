# Equivalence of a netlist with the RTL

# The synthesized netlist by default; give the final one once scan is stitched
EQUIVALENCE_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_HINTS ?= $(SYNTH_DIR)/stages
EQUIVALENCE_SOURCES ?= $(SYNTH_DIR)/sources.f
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_BUDGET_S ?= 3600

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
.PHONY: equivalence
equivalence: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SOURCES)
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against the RTL"
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH_REFERENCE) -f $(EQUIVALENCE_SOURCES) \
	    $(foreach lib,$(CELL_LIB_SLOW) $(SLOW_FLOW_VIEWS),--lib $(lib)) \
	    $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	    --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	    -o $(EQUIVALENCE_DIR)/in/reference.v > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@echo "equivalence: $$(grep -c . $(EQUIVALENCE_DIR)/in/findings.txt) findings on the RTL, in $(EQUIVALENCE_DIR)/in/findings.txt"
	@# Turn the scan outputs of the netlist into wires; the RTL ties them low
	sed $(foreach port,$(SCAN_OUTPUTS),-e '1,/;$$/{s/\b$(port), *//;s/, *$(port)\b//}' \
	    -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?$(port);/\1wire \2$(port);/') \
	    $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(EQUIVALENCE_HINTS) $(EQUIVALENCE_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(SLOW_FLOW_VIEWS),'$(realpath $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $(DESIGN_CLOCKS)))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(SCAN_ENABLE): 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	@# Only exit 0 is a proof; 1 is a difference, 2 no answer, 3 to 5 a refused input
	@cd -P $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log || tail -n 20 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi; \
	    echo "equivalence: PASS"
