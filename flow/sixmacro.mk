# Six-macro derivative targets

# Run a target in the derivative
SIXMACRO_TARGETS = synth place picture path-classes timing-figures skew-report route-picture power-sources \
    check-floorplan place-checks pin-order cts grt route gds band-density congestion-map
.PHONY: $(addsuffix -sixmacro,$(SIXMACRO_TARGETS))
$(addsuffix -sixmacro,$(SIXMACRO_TARGETS)):
	$(MAKE) GRADE=sixmacro $(patsubst %-sixmacro,%,$@)

# Parasitics that the derivative's sign-off extracted, for the timing figures,
# and its final layout, after power recovery
ifeq ($(GRADE),sixmacro)
FIGURES_SPEF_DIR = build/signoff/$(TOP)_sixmacro/parasitics
FINAL_RESULTS = $(RECOVER_RESULTS)
endif

# Power recovery keeps setup at ss at 0.55 ns in its batches and fails under
# 0.45 ns, not release 4.0's 0.40 and 0.30 ns. The stage times the SRAM pins
# on their flow views,
# and sign-off derates the macros' typical view by 25 % at ss: with the floor
# at 0.30 ns the stage ended at +0.404 ns and sign-off read +0.279 ns on
# AE1's read data to AE0's write data, buffer 0's accumulate loop (run
# sixmacro_signoff_01). The specification keeps setup at ss at +0.3 ns or
# more after recovery, as sign-off reads it.
ifeq ($(GRADE),sixmacro)
RECOVER_SETUP_MARGIN_NS = 0.55
RECOVER_SETUP_FLOOR_NS = 0.45
endif
SIXMACRO_PLACED = build/grade_sixmacro/flow/results/sky130hd/spadebill/base
SIXMACRO_ROUTED = build/grade_sixmacro/route/results/sky130hd/spadebill/recover

# The derivative in continuous integration: its testbench, placement with its
# checks and failing cases, and the early sign-off
.PHONY: ci-sixmacro
ci-sixmacro:
	$(MAKE) GRADE=sixmacro bench
	$(MAKE) GRADE=sixmacro place-checks place-checks-spares-case check-floorplan check-floorplan-case
	$(MAKE) GRADE=sixmacro pin-order pin-order-case path-classes path-classes-case scan-check-placed
	$(MAKE) GRADE=sixmacro early

# Workload power of a routed layout through sign-off's power check, in a
# folder of its own, and its split by unit and class. SIXMACRO_POWER_LAYOUT
# names the route folder's variant: recover, the final layout, or base.
SIXMACRO_POWER_LAYOUT ?= recover
SIXMACRO_POWER_DIR = build/grade_sixmacro/signoff-power$(if $(filter-out recover,$(SIXMACRO_POWER_LAYOUT)),-$(SIXMACRO_POWER_LAYOUT))
POWER_GROUPS_SIXMACRO = $(POWER_GROUPS_LP) \
    --group "F3 memory words, 128=^u_fft64\.u_f3\.g_word\[" \
    --group "F3 read address and read registers=^u_fft64\.u_f3\.(?!g_word)" \
    --group "F4 memory words, 64=^u_fft64\.u_f4\.g_word\[" \
    --group "F4 read address and read registers=^u_fft64\.u_f4\.(?!g_word)"

.PHONY: power-sixmacro power-breakdown-sixmacro
power-sixmacro:
	signoff run signoff/$(TOP)_sixmacro.toml -D layout=$(SIXMACRO_POWER_LAYOUT) --only power --out $(SIXMACRO_POWER_DIR) -j $(THREADS)

power-breakdown-sixmacro:
	@mkdir -p build/grade_sixmacro/power
	scripts/power_breakdown.py $(SIXMACRO_POWER_DIR) --limits signoff/$(TOP)_sixmacro.limits.toml \
	    --tsv build/grade_sixmacro/power/$(SIXMACRO_POWER_LAYOUT).tsv $(POWER_GROUPS_SIXMACRO) \
	    $(if $(POWER_DOC),--rst $(POWER_DOC) --title "$(POWER_TITLE)")

# Scan check of the routed netlist, with the derivative's exceptions, and its
# failing cases
.PHONY: scan-check-sixmacro
scan-check-sixmacro:
	$(MAKE) GRADE=sixmacro scan-check scan-check-case SCAN_CHECK_NETLIST=$(SIXMACRO_ROUTED)/6_final.v \
	    SCAN_CHECK_SPARES=$(SIXMACRO_PLACED)/spare_cells.tsv SCAN_CHECK_CHAINS=$(SIXMACRO_PLACED)/scan_chains.txt \
	    SCAN_CHECK_EXCEPTIONS=flow/scan_exceptions_sixmacro.tsv

# The derivative from the RTL to GDS, its own checks and the whole sign-off.
# The skew report is judged on the final layout, after power recovery.
# SIGNOFF_ARGS=--record keeps its figures and --release applies the release
# bars.
.PHONY: signoff-sixmacro signoff-sixmacro-grade
signoff-sixmacro:
	$(MAKE) GRADE=sixmacro signoff-sixmacro-grade

signoff-sixmacro-grade:
	@[ "$(GRADE)" = sixmacro ] || { echo "signoff-sixmacro-grade: run it as make signoff-sixmacro"; exit 1; }
	$(MAKE) views check-views synth
	$(MAKE) place-checks check-floorplan pin-order path-classes
	$(MAKE) power-recovery recover-skew-report
	$(MAKE) pin-order PIN_ORDER_DEF=$(RECOVER_RESULTS)/6_final.def
	$(MAKE) scan-check-sixmacro
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim.sh $(RECOVER_RESULTS)/6_final.v $(SIXMACRO_PLACED)/scan_chains.txt $(BUILD)/scan_shift_final
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/final scripts/reset_xprop_sim.sh netlist $(RECOVER_RESULTS)/6_final.v
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) timing-figures
	$(MAKE) crossing-window
