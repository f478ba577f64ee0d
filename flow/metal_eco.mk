# Release 1.2: metal-only ECO on the routed release-1.1 layout
#
# The layout of release 1.1 is rebuilt first (release 1.0 and the functional
# ECO). Spare gates of release 1.1 are then connected by a change list, and
# only the nets whose pins changed are routed again. No cell is added,
# removed, moved or resized, so only mcon, met1 to met4 and their vias change.
# The result is the variant "metal" of the route folder.

METAL_WORK = $(abspath $(or $(BUILD),build))/metal_eco
METAL_RESULTS = $(ROUTE_WORK)/results/sky130hd/spadebill/metal
# The final layout of each grade; the 90 MHz grade's is the 100 MHz grade's
FINAL_RESULTS = $(if $(filter 100,$(GRADE)),$(ROUTE_WORK)/results/sky130hd/spadebill/hold,$(if $(filter compact,$(GRADE)),$(ROUTE_RESULTS),$(abspath build/grade_100)/route/results/sky130hd/spadebill/hold))
METAL_REPORTS = $(ROUTE_WORK)/reports/sky130hd/spadebill/metal
METAL_CHANGES = flow/metal_eco/scan_chains.tcl
METAL_CHAINS = $(METAL_RESULTS)/scan_chains.txt
METAL_SPARES = $(METAL_REPORTS)/spare_cells.tsv

.PHONY: metal-eco metal-route metal-final metal-gds metal-skew-report metal-picture

# The round starts only from release 1.1's layout as released: its final DEF
# must have the sum that the release record gives
RELEASE_1_1_DEF_MD5 = 6ce3040960a49d48f88a74db3ff754a7
METAL_START_DEF ?= $(ECO_RESULTS)/6_final.def

.PHONY: metal-start-check metal-start-check-case
metal-start-check:
	@sum=$$(md5sum < $(METAL_START_DEF) | cut -d' ' -f1); \
	    if [ "$$sum" != "$(RELEASE_1_1_DEF_MD5)" ]; then \
	        echo "metal-start-check: FAIL, $(METAL_START_DEF) has MD5 $$sum, release 1.1 has $(RELEASE_1_1_DEF_MD5)"; exit 1; fi; \
	    echo "metal-start-check: PASS, the start is release 1.1's layout ($$sum)"

# Show the check refusing a start that differs from the release by one placed cell
metal-start-check-case:
	@mkdir -p $(METAL_WORK)/cases
	sed '0,/ + PLACED ( \([0-9]*\)0 /s// + PLACED ( \15 /' $(METAL_START_DEF) > $(METAL_WORK)/cases/start.def
	! $(MAKE) --no-print-directory metal-start-check METAL_START_DEF=$(METAL_WORK)/cases/start.def
	@echo "metal-start-check-case: PASS, a start with one cell moved was refused"

# Metal fill is drawn again on met1 to met4 only, so that met5 keeps its own
METAL_FILL_CONFIG = $(METAL_WORK)/fill_met1_to_met4.json
$(METAL_FILL_CONFIG): $(FLOW_HOME)/platforms/sky130hd/fill.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; \
	    json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

# The change list on the released layout, with its fill cells in place
$(METAL_RESULTS)/5_route.odb: $(ECO_RESULTS)/6_final.odb flow/metal_eco/metal_eco.tcl $(METAL_CHANGES) \
    $(ROUTE_HOOKS)/pre_global_route.tcl
	@$(MAKE) --no-print-directory metal-start-check
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_WORK)
	@rm -f $@
	@echo "metal-eco: change list on release 1.1, log in $(METAL_WORK)/metal_eco.log"
	@METAL_THREADS=$(THREADS) METAL_START_DB=$(ECO_RESULTS)/6_final.odb METAL_CHANGES=$(abspath $(METAL_CHANGES)) \
	    METAL_OUT_DIR=$(METAL_REPORTS) METAL_FIGURES=$(METAL_REPORTS)/metal_figures.tsv METAL_OUT_DB=$@ \
	    METAL_LIBS="$(ECO_LIBS)" METAL_FAST_LIBS="$(ECO_FAST_LIBS)" METAL_SDC=$(ECO_RESULTS)/6_final.sdc \
	    METAL_SPARES_IN=$(ECO_REPORTS)/spare_cells.tsv METAL_SPARES_OUT=$(METAL_SPARES) \
	    METAL_CHAINS_IN=$(LAYOUT_RESULTS)/scan_chains.txt METAL_CHAINS_OUT=$(METAL_CHAINS) \
	    ROUTE_HOOKS=$(ROUTE_HOOKS) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/metal_eco/metal_eco.tcl > $(METAL_WORK)/metal_eco.log 2>&1 \
	    || { tail -40 $(METAL_WORK)/metal_eco.log; exit 1; }
	@grep '^metal_eco:' $(METAL_WORK)/metal_eco.log | grep -v 'metal_eco: reroute'
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc

metal-route: $(METAL_RESULTS)/5_route.odb

# Metal fill on met1 to met4, final database, DEF, netlist and parasitics
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/5_route.odb $(METAL_FILL_CONFIG) $(ROUTE_HOOKS)/post_final_report.tcl
	$(call route_step,metal_final,FLOW_VARIANT=metal FILL_CONFIG=$(METAL_FILL_CONFIG) \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@cat $(METAL_REPORTS)/6_final_summary.rpt

metal-final: $(METAL_RESULTS)/6_final.odb

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb $(ROUTE_LAYER_MAP)
	$(call route_step,metal_gds,FLOW_VARIANT=metal do-gds)
	@grep -E 'ERROR|All LEF cells|No orphan' $(ROUTE_WORK)/metal_gds.log

metal-gds: $(METAL_RESULTS)/6_final.gds

metal-skew-report: $(METAL_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory skew-report SKEW_DEF=$(METAL_RESULTS)/6_final.def SKEW_OUT=$(METAL_REPORTS)/skew_6_final

metal-picture: $(METAL_RESULTS)/6_final.odb
	LAYOUT_LEFS="$(ROUTE_DEF_LEFS)" LAYOUT_DEF=$(METAL_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(METAL_WORK)/route.png QT_QPA_PLATFORM=offscreen \
	    $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(METAL_WORK)/picture.log 2>&1

metal-eco: metal-gds metal-skew-report

# The spare cell document, generated from the spare list with the spares in use
.PHONY: metal-spare-doc
metal-spare-doc: $(METAL_RESULTS)/5_route.odb
	python3 scripts/spare_list.py --list $(METAL_SPARES) --tiles $(ECO_REPORTS)/spare_cells_tiles.tsv \
	    --log $(ECO_WORK)/eco.log --run $(or $(RUN),$(error give RUN=name)) \
	    --database "the routed database of release 1.0" \
	    --used-note "Release 1.2 connected them to put the nine flip-flops of the lost-count fix on the scan chains (change list flow/metal_eco/scan_chains.tcl)." \
	    --output doc/spare_cells.rst
