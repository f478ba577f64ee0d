# Unit proofs of the Doppler and register units' gated registers

include tools/unit_proofs_regs_eqcheck.mk

# Registers without reset power up unknown in both releases, so each proof
# asks that every power-up state of the revision acts as some power-up state
# of release 1.2, with rst_n, core_in_reset and cfg_in_reset free on every
# cycle. Release 1.2's unit is wrapped with an unused scan_en port to match
# the revision's ports.

DOPPLER_RELEASED = rtl/doppler.sv tests/unit_proofs/doppler_released.sv
DOPPLER_REVISED = rtl/lp/doppler_lp.sv rtl/clock_gate.sv
CFG_REGS_RELEASED = rtl/cfg_regs.sv tests/unit_proofs/cfg_regs_released.sv
CFG_REGS_REVISED = rtl/lp/cfg_regs_lp.sv rtl/clock_gate.sv

.PHONY: unit-proof-doppler unit-proof-cfg-regs unit-proofs-regs unit-proofs-regs-case

unit-proof-doppler:
	$(call unit_regs_proof,doppler,doppler_released,$(DOPPLER_RELEASED),doppler_lp,$(DOPPLER_REVISED))

unit-proof-cfg-regs:
	$(call unit_regs_proof,cfg_regs,cfg_regs_released,$(CFG_REGS_RELEASED),cfg_regs_lp,$(CFG_REGS_REVISED))

unit-proofs-regs: unit-proof-doppler unit-proof-cfg-regs

# Plant the faults: the load count's gate loses its core reset clear, and
# the slope shadow's gate takes the offset's write index
UNIT_REGS_FAULTS = $(UNIT_REGS_DIR)/faults

unit-proofs-regs-case:
	@mkdir -p $(UNIT_REGS_FAULTS)
	@sed '/u_cg_load_spectrum/,/);/s/(core_in_reset || load_take)/(load_take)/' rtl/lp/doppler_lp.sv > $(UNIT_REGS_FAULTS)/doppler_lp.sv
	@sed 's/^\(  assign slope_load .*write_index == \)REG_SLOPE)/\1REG_OFFSET)/' rtl/lp/cfg_regs_lp.sv > $(UNIT_REGS_FAULTS)/cfg_regs_lp.sv
	@for unit in doppler_lp cfg_regs_lp; do \
	    if cmp -s $(UNIT_REGS_FAULTS)/$$unit.sv rtl/lp/$$unit.sv; then echo "unit-proofs-regs-case: no fault planted in $$unit"; exit 1; fi; \
	done
	@if $(MAKE) --no-print-directory unit-proof-doppler UNIT_REGS_DIR=$(UNIT_REGS_FAULTS) \
	    DOPPLER_REVISED="$(UNIT_REGS_FAULTS)/doppler_lp.sv rtl/clock_gate.sv" > $(UNIT_REGS_FAULTS)/doppler.log 2>&1; \
	    then cat $(UNIT_REGS_FAULTS)/doppler.log; echo "unit-proofs-regs-case: FAIL (doppler fault passed)"; exit 1; fi
	@grep -q '^doppler: FAIL (exit 1)' $(UNIT_REGS_FAULTS)/doppler.log \
	    || { cat $(UNIT_REGS_FAULTS)/doppler.log; echo "unit-proofs-regs-case: FAIL (doppler fault not found as a difference)"; exit 1; }
	@grep 'Found difference for PO' $(UNIT_REGS_FAULTS)/doppler.log | head -n 1
	@echo "unit-proofs-regs-case: doppler fault seen to fail"
	@if $(MAKE) --no-print-directory unit-proof-cfg-regs UNIT_REGS_DIR=$(UNIT_REGS_FAULTS) \
	    CFG_REGS_REVISED="$(UNIT_REGS_FAULTS)/cfg_regs_lp.sv rtl/clock_gate.sv" > $(UNIT_REGS_FAULTS)/cfg_regs.log 2>&1; \
	    then cat $(UNIT_REGS_FAULTS)/cfg_regs.log; echo "unit-proofs-regs-case: FAIL (register fault passed)"; exit 1; fi
	@grep -q '^cfg_regs: FAIL (exit 1)' $(UNIT_REGS_FAULTS)/cfg_regs.log \
	    || { cat $(UNIT_REGS_FAULTS)/cfg_regs.log; echo "unit-proofs-regs-case: FAIL (register fault not found as a difference)"; exit 1; }
	@grep 'Found difference for PO' $(UNIT_REGS_FAULTS)/cfg_regs.log | head -n 1
	@echo "unit-proofs-regs-case: register fault seen to fail"
