# Unit proofs of the revision's gated registers against release 1.2

UNIT_REGS_DIR ?= $(BUILD)/unit_proofs_regs
UNIT_REGS_BUDGET_S ?= 300

# Prove a unit: $(1) name, $(2) release 1.2's top, $(3) its sources,
# $(4) the revision's top, $(5) its sources. The checker runs in the real
# folder with its inputs one level below, and only exit 0 is a proof.
define unit_regs_proof
	@echo "$(1): synthesis of $(4) and reference of $(2)"
	@rm -rf $(UNIT_REGS_DIR)/$(1) && mkdir -p $(UNIT_REGS_DIR)/$(1)/in
	@$(SYNTH) ref --top $(2) --lib $(CELL_LIB_SLOW) --findings $(UNIT_REGS_DIR)/$(1)/in/findings.txt \
	    -o $(UNIT_REGS_DIR)/$(1)/in/reference.v $(3) > $(UNIT_REGS_DIR)/$(1)/reference.log 2>&1 \
	    || { tail -n 20 $(UNIT_REGS_DIR)/$(1)/reference.log; echo "$(1): FAIL (reference)"; exit 1; }
	@$(SYNTH) --top $(4) --lib $(CELL_LIB_SLOW) --threads $(THREADS) --same-polarity --registers keep --provable \
	    --stages $(UNIT_REGS_DIR)/$(1)/in/stages --removed $(UNIT_REGS_DIR)/$(1)/removed.txt \
	    -o $(UNIT_REGS_DIR)/$(1)/in/netlist.v $(5) > $(UNIT_REGS_DIR)/$(1)/synth.log 2>&1 \
	    || { tail -n 20 $(UNIT_REGS_DIR)/$(1)/synth.log; echo "$(1): FAIL (synthesis)"; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(4)'"; \
	   echo "liberty_files: ['$(realpath $(CELL_LIB_SLOW))']"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "clock_gates: as_enables"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(UNIT_REGS_BUDGET_S)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(UNIT_REGS_DIR)/$(1)/job.yaml
	@echo "$(1): equivalence of $(4) with $(2)"
	@cd -P $(UNIT_REGS_DIR)/$(1) && start=$$(date +%s); \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict\|Found difference for PO' run.log || tail -n 20 run.log; \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ]; then echo "$(1): FAIL (exit $$status)"; exit 1; fi; \
	    echo "$(1): PASS"
endef
