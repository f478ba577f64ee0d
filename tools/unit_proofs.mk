# Unit proofs by eqcheck

# cfg_regs_lp and doppler_lp keep release 1.2's registers one for one and
# only clock some of them through gates, so eqcheck proves each revised unit's
# netlist against release 1.2's RTL. The released copy gains the scan_en
# input that the revised unit has, so that their ports match.
UNIT_EQUIVALENCE = eqcheck
UNIT_EQUIVALENCE_LIB = $(realpath $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib)
UNIT_EQUIVALENCE_BUDGET_S ?= 600

.PHONY: unit-proof-case-cfg-regs unit-proof-case-doppler

# unit_equivalence: released module, revised module, revised source, folder, proof or fault
# mode replace: every power-up of the revised netlist acts as one of release
# 1.2's unit. rst_n is a free input on every cycle.
define unit_equivalence
	@echo "unit-proof $(1): started"
	@rm -rf $(4) && mkdir -p $(4)/in
	@start=$$(date +%s); \
	sed 's/^module $(1) (/module $(1) (\n  input  logic        scan_en,/' rtl/$(1).sv > $(4)/in/released.sv && \
	gatesyn ref --top $(1) --lib $(UNIT_EQUIVALENCE_LIB) --findings $(4)/in/findings.txt \
	    -o $(4)/in/reference.v $(4)/in/released.sv > $(4)/reference.log 2>&1 && \
	gatesyn tools/unit_synth.tcl -top $(2) -out $(4)/in -file rtl/clock_gate.sv -file $(3) > $(4)/synth.log 2>&1 && \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$(2).v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: ['$(UNIT_EQUIVALENCE_LIB)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/stages', 'in/hints']"; \
	  echo "budget_wall_s: $(UNIT_EQUIVALENCE_BUDGET_S)"; \
	  echo "threads: 4"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(4)/job.yaml || { echo "unit-proof $(1): could not build the job, see $(4)"; }; \
	test -f $(4)/job.yaml && (cd -P $(4) && $(UNIT_EQUIVALENCE) --config job.yaml > run.log 2>&1); code=$$?; \
	test -f $(4)/job.yaml || code=5; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -h -m 1 'Verdict' $(4)/run.log 2>/dev/null | sed 's/.*Verdict: //; s/:.*//'); \
	case "$(5):$$code" in \
	    proof:0) line="unit-proof $(1) proof: PASS (eqcheck, $$verdict, $$seconds s)"; result=0 ;; \
	    fault:1) line="unit-proof-case $(1) fault: seen to fail (eqcheck, $$verdict, $$seconds s)"; result=0 ;; \
	    fault:*) line="unit-proof-case $(1) fault: FAIL, the planted fault was not seen to fail (eqcheck exit $$code, $$seconds s)"; result=1 ;; \
	    *) line="unit-proof $(1) proof: FAIL (eqcheck exit $$code, $$verdict, $$seconds s, log $(4)/run.log)"; result=1 ;; \
	esac; \
	echo "$$line"; echo "$$line" >> $(UNIT_PROOF_RESULTS); exit $$result
endef

# The proofs themselves are unit-proof-cfg-regs and unit-proof-doppler of
# tests/unit_proofs_regs.mk; these targets see the same check fail on a
# planted fault of each netlist.
unit-proof-case-cfg-regs: unit-proof-faults
	$(call unit_equivalence,cfg_regs,cfg_regs_lp,$(UNIT_PROOFS_DIR)/faults/cfg_regs_lp.sv,$(UNIT_PROOFS_DIR)/cfg_regs_fault,fault)

unit-proof-case-doppler: unit-proof-faults
	$(call unit_equivalence,doppler,doppler_lp,$(UNIT_PROOFS_DIR)/faults/doppler_lp.sv,$(UNIT_PROOFS_DIR)/doppler_fault,fault)
