# Low-power revision targets

# Run a target in the revision
LP_TARGETS = synth place picture path-classes timing-figures skew-report route-picture check-floorplan \
    place-checks pin-compare cts grt route gds
.PHONY: $(addsuffix -lp,$(LP_TARGETS))
$(addsuffix -lp,$(LP_TARGETS)):
	$(MAKE) GRADE=lp $(patsubst %-lp,%,$@)

# Parasitics that the revision's sign-off extracted, for the timing figures
ifeq ($(GRADE),lp)
FIGURES_SPEF_DIR = build/signoff/$(TOP)_lp/parasitics
endif

# The revision in continuous integration: placement with its checks and
# failing cases, and the early sign-off
.PHONY: ci-lp
ci-lp:
	$(MAKE) GRADE=lp place-checks place-checks-spares-case check-floorplan check-floorplan-case
	$(MAKE) GRADE=lp pin-compare pin-compare-case path-classes path-classes-case scan-check-placed
	$(MAKE) GRADE=lp early

# Workload power of the routed layout through sign-off's power check, in a
# folder of its own, and its split by unit and class
LP_POWER_DIR = build/grade_lp/signoff-power

.PHONY: power-lp power-breakdown-lp
power-lp:
	signoff run signoff/$(TOP)_lp.toml --only power --out $(LP_POWER_DIR) -j $(THREADS)

power-breakdown-lp:
	$(MAKE) GRADE=lp power-breakdown POWER_SIGNOFF_DIR=$(LP_POWER_DIR) POWER_LIMITS=signoff/$(TOP)_lp.limits.toml

# Scan check of the routed netlist, with the revision's exceptions, and its
# failing cases
LP_ROUTED = build/grade_lp/route/results/sky130hd/spadebill/base
LP_PLACED = build/grade_lp/flow/results/sky130hd/spadebill/base

.PHONY: scan-check-lp
scan-check-lp:
	$(MAKE) GRADE=lp scan-check scan-check-case SCAN_CHECK_NETLIST=$(LP_ROUTED)/6_final.v \
	    SCAN_CHECK_SPARES=$(LP_PLACED)/spare_cells.tsv SCAN_CHECK_CHAINS=$(LP_PLACED)/scan_chains.txt \
	    SCAN_CHECK_EXCEPTIONS=flow/scan_exceptions_lp.tsv
