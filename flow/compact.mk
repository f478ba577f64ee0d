# Area-reduced derivative targets

# Run a target in the derivative
COMPACT_TARGETS = synth place picture path-classes timing-figures skew-report route-picture power-sources \
    check-floorplan place-checks pin-order gds
.PHONY: $(addsuffix -compact,$(COMPACT_TARGETS))
$(addsuffix -compact,$(COMPACT_TARGETS)):
	$(MAKE) GRADE=compact $(patsubst %-compact,%,$@)

# Parasitics that the derivative's sign-off extracted, for the timing figures
ifeq ($(GRADE),compact)
FIGURES_SPEF_DIR = build/signoff/$(TOP)_compact/parasitics
endif

# Final layout: the routed database, with no ECO after routing
COMPACT_FINAL_RESULTS = $(ROUTE_RESULTS)
COMPACT_CHAINS = $(LAYOUT_RESULTS)/scan_chains.txt
COMPACT_SPARES = $(LAYOUT_RESULTS)/spare_cells.tsv

# The derivative from the RTL to GDS, its own checks and the whole sign-off.
# SIGNOFF_ARGS=--record keeps its figures and --release applies the release bars.
.PHONY: signoff-compact signoff-compact-grade
signoff-compact:
	$(MAKE) GRADE=compact signoff-compact-grade

signoff-compact-grade:
	@[ "$(GRADE)" = compact ] || { echo "signoff-compact-grade: run it as make signoff-compact"; exit 1; }
	$(MAKE) views check-views synth
	$(MAKE) place-checks check-floorplan pin-order path-classes
	$(MAKE) gds skew-report
	$(MAKE) pin-order PIN_ORDER_DEF=$(COMPACT_FINAL_RESULTS)/6_final.def
	$(MAKE) scan-check scan-check-case SCAN_CHECK_NETLIST=$(COMPACT_FINAL_RESULTS)/6_final.v \
	    SCAN_CHECK_SPARES=$(COMPACT_SPARES) SCAN_CHECK_CHAINS=$(COMPACT_CHAINS) \
	    SCAN_CHECK_EXCEPTIONS=flow/scan_exceptions_compact.tsv
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim.sh $(COMPACT_FINAL_RESULTS)/6_final.v $(COMPACT_CHAINS) $(BUILD)/scan_shift_final
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/final scripts/reset_xprop_sim.sh netlist $(COMPACT_FINAL_RESULTS)/6_final.v
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) timing-figures
	$(MAKE) crossing-window

# The derivative in continuous integration: synthesis and placement with their
# checks and failing cases, and the early sign-off. Its testbench is the 90 MHz
# grade's, run once by make ci.
.PHONY: ci-compact
ci-compact:
	$(MAKE) GRADE=compact place-checks place-checks-spares-case check-floorplan check-floorplan-case \
	    check-floorplan-outline-case
	$(MAKE) GRADE=compact pin-order pin-order-case pin-groups-case path-classes scan-check-placed
	$(MAKE) GRADE=compact early

# Skew report and schedule table of the final layout
.PHONY: skew-schedule-compact
skew-schedule-compact:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "skew-schedule-compact: give RUN=name and COMMIT=hash"; exit 1; }
	scripts/skew_schedule_table.py --grade compact --ss build/grade_compact/route/reports/sky130hd/spadebill/base/skew_6_final_ss.rpt \
	    --ff build/grade_compact/route/reports/sky130hd/spadebill/base/skew_6_final_ff.rpt \
	    --run $(RUN) --commit $(COMMIT) --output doc/skew_schedule_compact.rst

# Tile densities of the centre band, in eighths of the core's width, the west
# third named
DENSITY_DEF ?= $(LAYOUT_RESULTS)/3_place.def
DENSITY_OUT ?= $(LAYOUT_REPORTS)/3_place_band_density.tsv

.PHONY: band-density
band-density:
	@mkdir -p $(dir $(DENSITY_OUT))
	DENSITY_LEFS="$(LAYOUT_LEFS)" DENSITY_DEF=$(DENSITY_DEF) DENSITY_OUT=$(DENSITY_OUT) DENSITY_COLUMNS=8 \
	    DENSITY_HALO_UM=8 $(LAYOUT_VIEWER) -exit -no_init -no_splash -threads 4 flow/band_density.tcl \
	    > $(DENSITY_OUT:.tsv=.log) 2>&1; status=$$?; grep '^band_density:' $(DENSITY_OUT:.tsv=.log); \
	    grep -q '^band_density: wrote' $(DENSITY_OUT:.tsv=.log) && exit $$status

# Congestion map of the placed design, from a global route in the open tool
# with the routing stage's layers and adjustments
MAP_DEF ?= $(LAYOUT_RESULTS)/3_place.def
MAP_OUT ?= $(LAYOUT_REPORTS)/3_place_congestion_map

.PHONY: congestion-map
congestion-map:
	MAP_LEFS="$(LAYOUT_LEFS)" MAP_DEF=$(MAP_DEF) MAP_IMAGE=$(MAP_OUT).png MAP_TABLE=$(MAP_OUT).csv \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd ROUTE_HOOKS=$(CURDIR)/flow/hooks_route QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) -exit -no_init -no_splash -threads 4 flow/congestion_map.tcl > $(MAP_OUT).log 2>&1; \
	    status=$$?; grep -E '^congestion_map:|GRT-0096|^met[1-4] |^Total ' $(MAP_OUT).log; \
	    grep -q '^congestion_map: wrote' $(MAP_OUT).log && exit $$status

# Show the derivative's placement failing the released grades' outline
# targets, 48 % at 1.6:1, which the requirements set for those grades alone
.PHONY: check-floorplan-outline-case
check-floorplan-outline-case:
	@[ "$(GRADE)" = compact ] || { echo "check-floorplan-outline-case: run it with GRADE=compact"; exit 1; }
	@CHECK_FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_1_floorplan.def CHECK_PLACED_DEF=$(LAYOUT_RESULTS)/3_place.def \
	    $(subst $(CHECK_OUTLINE_TARGETS),,$(CHECK_FLOORPLAN)) > $(LAYOUT_REPORTS)/check_floorplan_outline_case.log 2>&1; \
	    status=$$?; grep -E 'FAIL|checks,' $(LAYOUT_REPORTS)/check_floorplan_outline_case.log; [ $$status -ne 0 ]
	@grep -q 'FAIL  utilization at the floorplan 60.2[0-9] %.*target 48 +- 1' $(LAYOUT_REPORTS)/check_floorplan_outline_case.log
	@grep -q 'FAIL  core width over height 1.928, target 1.6 +- 0.02' $(LAYOUT_REPORTS)/check_floorplan_outline_case.log
	@echo "check-floorplan-outline-case: PASS, the released grades' 48 % at 1.6:1 refuse the derivative's outline"

# Hand-off views of the derivative, their read-back, and the abstract's pins
# against release 1.2's pin table by side, layer and order
.PHONY: handoff-compact handoff-check-compact handoff-check-case-compact
handoff-compact handoff-check-case-compact:
	$(MAKE) GRADE=compact $(patsubst %-compact,%,$@)

handoff-check-compact:
	$(MAKE) GRADE=compact handoff-check pin-order-lef pin-order-lef-case

# Draw the derivative's final layout
.PHONY: compact-picture
compact-picture:
	$(MAKE) GRADE=compact route-picture


# Pin spans of the final layout by edge and port group, for the integration
# notes, and the generator refusing the floorplan's DEF, whose pins are not
# placed yet
.PHONY: pin-groups-compact pin-groups-case
pin-groups-compact:
	@[ -n "$(RUN)" ] || { echo "pin-groups-compact: give RUN=name"; exit 1; }
	python3 scripts/pin_groups.py --def build/grade_compact/route/results/sky130hd/spadebill/base/6_final.def \
	    --title "Spadebill-SPEC pins, area-reduced derivative" --source "the final DEF of run $(RUN)" \
	    --output doc/pins_compact.rst

pin-groups-case:
	@[ "$(GRADE)" = compact ] || { echo "pin-groups-case: run it with GRADE=compact"; exit 1; }
	@python3 scripts/pin_groups.py --def $(LAYOUT_RESULTS)/2_1_floorplan.def --title case --source case \
	    --output $(LAYOUT_REPORTS)/pin_groups_case.rst > $(LAYOUT_REPORTS)/pin_groups_case.log 2>&1; \
	    status=$$?; tail -1 $(LAYOUT_REPORTS)/pin_groups_case.log; [ $$status -eq 1 ]
	@grep -q 'FAIL, 186 pins in all are unplaced' $(LAYOUT_REPORTS)/pin_groups_case.log
	@echo "pin-groups-case: PASS, the generator refuses a DEF whose pins are not placed"
