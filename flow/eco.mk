# Release 1.1: functional ECO on the routed release-1.0 layout
#
# The layout of release 1.0 is built from its own sources (design_1_0.json)
# through route, then the changed RTL is synthesized, its changed registers'
# fan-in cones are brought into that route, and only the new cells are placed
# and their nets routed. The result is the variant "eco" of the route folder.

ECO_WORK = $(abspath $(or $(BUILD),build))/eco
ECO_SYNTH_DIR = $(ECO_WORK)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RESULTS = $(ROUTE_WORK)/results/sky130hd/spadebill/eco
ECO_REPORTS = $(ROUTE_WORK)/reports/sky130hd/spadebill/eco
ECO_DESIGN = design.json
ECO_RTL = $(shell sed -n 's/^ *"\(rtl\/[^"]*\)",\{0,1\}$$/\1/p' $(ECO_DESIGN))
ECO_LIBS = $(CELL_LIB_SLOW) $(abspath $(SLOW_FLOW_VIEWS))
ECO_FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $(abspath $(FAST_FLOW_VIEWS))
# About 1% of the 38,302 cells of release 1.0, tie cells included
ECO_SPARE_TARGET = 380

# Setup margin of the repair of the patched paths, on placement estimates
# The lost count's 32-bit incrementer comes from synthesis as a ripple chain.
# At a margin of 0.5 ns it routed at +0.62 ns, below release 1.0's worst path
# (+0.89 ns); at 1.2 ns the repair sizes the chain up, which gained 0.23 ns
# on the global-route estimate. Other paths stay held and keep their slack.
ECO_SETUP_MARGIN = 1.2
ECO_HOLD_MARGIN = 0.1
ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

.PHONY: eco eco-synth eco-route eco-final eco-gds eco-skew-report eco-picture

# Synthesis of the changed RTL, with the settings of the release's netlist
$(ECO_NETLIST): tools/synth.tcl $(ECO_DESIGN) $(ECO_RTL) $(wildcard $(SYNTH_SDC)) $(SLOW_FLOW_VIEWS) \
    $(SYNTH_DIR)/settings.txt
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -f $@
	@echo "eco: synthesis of the changed RTL, log in $(ECO_SYNTH_DIR)/synth.log"
	@$(SYNTH_RUN) -pfb_taps $(PFB_TAPS) -threads $(THREADS) -out $(ECO_SYNTH_DIR) -views $(VIEWS_DIR) \
	    -sdc $(SYNTH_SDC) -design $(ECO_DESIGN) > $(ECO_SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	    grep -E '$(SYNTH_LOG_LINES)' $(ECO_SYNTH_DIR)/synth.log; exit $$status

eco-synth: $(ECO_NETLIST)

# The patch: changed and new registers with the cones that feed them
# The cones are matched against the released route's own netlist, since
# repair restructured some of the synthesized gates (inverters moved across
# buffers), so that a synthesized net name no longer names its function there.
$(ECO_WORK)/patch.tcl: scripts/eco_patch.py $(ROUTE_RESULTS)/6_final.v $(ECO_NETLIST)
	python3 scripts/eco_patch.py --start $(ROUTE_RESULTS)/6_final.v --new $(ECO_NETLIST) \
	    --liberty $(ECO_LIBS) --inserted 'scan_out*' 'scan_lockup_*' --tcl $@ --report $(ECO_WORK)/patch.txt

# The round starts only from release 1.0's route as released: its final DEF
# must have the sum that the release record gives
RELEASE_1_0_DEF_MD5 = f133a3c5fbb9a4c88e1dc1cca8cc8a39
ECO_START_DEF ?= $(ROUTE_RESULTS)/6_final.def

.PHONY: eco-start-check eco-start-check-case
eco-start-check:
	@sum=$$(md5sum < $(ECO_START_DEF) | cut -d' ' -f1); \
	    if [ "$$sum" != "$(RELEASE_1_0_DEF_MD5)" ]; then \
	        echo "eco-start-check: FAIL, $(ECO_START_DEF) has MD5 $$sum, release 1.0 has $(RELEASE_1_0_DEF_MD5)"; exit 1; fi; \
	    echo "eco-start-check: PASS, the start is release 1.0's route ($$sum)"

# Show the check refusing a start that differs from the release by one placed cell
eco-start-check-case:
	@mkdir -p $(ECO_WORK)/cases
	sed '0,/ + PLACED ( \([0-9]*\)0 /s// + PLACED ( \15 /' $(ROUTE_RESULTS)/6_final.def > $(ECO_WORK)/cases/start.def
	! $(MAKE) --no-print-directory eco-start-check ECO_START_DEF=$(ECO_WORK)/cases/start.def
	@echo "eco-start-check-case: PASS, a start with one cell moved was refused"

# The synthesized netlist of release 1.1 for sign-off's equivalence: release
# 1.0's synthesized netlist with the same cones from the changed RTL and its
# dead gates swept. Sign-off's proof left the twiddle multiplier of fft16
# undecided against the resynthesized netlist, whose unchanged logic synthesis
# maps afresh; eco-equivalence proves the final netlist equal to both that
# netlist and the RTL.
ECO_PATCHED_NETLIST = $(ECO_WORK)/patched/$(TOP).v

$(ECO_PATCHED_NETLIST): scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --start $(SYNTH_NETLIST) --new $(ECO_NETLIST) \
	    --liberty $(ECO_LIBS) --inserted 'scan_out*' 'scan_lockup_*' --netlist $@ --report $(@D)/patch.txt

# One round on the released route: patch, sweep, spares, placement of the new
# cells only, and routing of the nets whose pins changed
$(ECO_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_route.odb $(ECO_WORK)/patch.tcl flow/eco/eco.tcl \
    $(wildcard flow/eco/spares.tcl) $(ROUTE_HOOKS)/pre_global_route.tcl
	@$(MAKE) --no-print-directory eco-start-check
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	@rm -f $@
	@echo "eco: round on the released route, log in $(ECO_WORK)/eco.log"
	@ECO_THREADS=$(THREADS) ECO_START_DB=$(ROUTE_RESULTS)/5_route.odb ECO_PATCH=$(ECO_WORK)/patch.tcl \
	    ECO_OUT_DIR=$(ECO_REPORTS) ECO_FIGURES=$(ECO_REPORTS)/eco_figures.tsv ECO_OUT_DB=$@ \
	    ECO_LIBS="$(ECO_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SDC=$(ROUTE_RESULTS)/5_route.sdc ROUTE_HOOKS=$(ROUTE_HOOKS) \
	    ECO_SPARES_TCL=$(wildcard $(CURDIR)/flow/eco/spares.tcl) ECO_SPARES_LIST=$(ECO_REPORTS)/spare_cells.tsv \
	    ECO_SPARE_TARGET=$(ECO_SPARE_TARGET) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/eco/eco.tcl > $(ECO_WORK)/eco.log 2>&1 \
	    || { tail -40 $(ECO_WORK)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_WORK)/eco.log
	cp $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

eco-route: $(ECO_RESULTS)/5_route.odb

# Metal fill, final database, DEF, netlist and parasitics, as for the release
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(ROUTE_HOOKS)/post_final_report.tcl
	$(call route_step,eco_final,FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@cat $(ECO_REPORTS)/6_final_summary.rpt

eco-final: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ROUTE_LAYER_MAP)
	$(call route_step,eco_gds,FLOW_VARIANT=eco do-gds)
	@grep -E 'ERROR|All LEF cells|No orphan' $(ROUTE_WORK)/eco_gds.log

eco-gds: $(ECO_RESULTS)/6_final.gds

eco-skew-report: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory skew-report SKEW_DEF=$(ECO_RESULTS)/6_final.def SKEW_OUT=$(ECO_REPORTS)/skew_6_final

eco-picture: $(ECO_RESULTS)/6_final.odb
	LAYOUT_LEFS="$(ROUTE_DEF_LEFS)" LAYOUT_DEF=$(ECO_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(ECO_WORK)/route.png QT_QPA_PLATFORM=offscreen \
	    $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(ECO_WORK)/picture.log 2>&1

eco: eco-gds eco-skew-report $(ECO_PATCHED_NETLIST)

# The frozen-layout exceptions of sign-off, generated from the round's cell list
ECO_FROZEN = signoff/spadebill_eco_frozen.toml

.PHONY: eco-frozen-check eco-frozen-update
eco-frozen-check: $(ECO_RESULTS)/5_route.odb
	python3 scripts/eco_frozen.py $(ECO_REPORTS)/eco_cells.tsv --output $(ECO_WORK)/frozen.toml
	@cmp -s $(ECO_WORK)/frozen.toml $(ECO_FROZEN) || { diff $(ECO_FROZEN) $(ECO_WORK)/frozen.toml | head -20; \
	    echo "eco-frozen-check: FAIL, $(ECO_FROZEN) differs from this build's cell list"; exit 1; }
	@echo "eco-frozen-check: PASS, $(ECO_FROZEN) lists this build's removed cells and added flip-flops"

eco-frozen-update: $(ECO_RESULTS)/5_route.odb
	python3 scripts/eco_frozen.py $(ECO_REPORTS)/eco_cells.tsv --output $(ECO_FROZEN)

# Equivalence with the changed RTL: the synthesized netlist, as continuous
# integration runs it, and the final netlist of the ECO
.PHONY: eco-synth-equivalence eco-equivalence
ECO_EQUIVALENCE_INPUTS = EQUIVALENCE_SOURCES=$(ECO_SYNTH_DIR)/sources.f EQUIVALENCE_HINTS=$(ECO_SYNTH_DIR)/stages
eco-synth-equivalence: $(ECO_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_NETLIST) $(ECO_EQUIVALENCE_INPUTS) \
	    EQUIVALENCE_DIR=$(ECO_WORK)/equivalence_synth

eco-equivalence: $(ECO_RESULTS)/6_final.odb $(ECO_PATCHED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_RESULTS)/6_final.v $(ECO_EQUIVALENCE_INPUTS) \
	    EQUIVALENCE_DIR=$(ECO_WORK)/equivalence_final
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_PATCHED_NETLIST) $(ECO_EQUIVALENCE_INPUTS) \
	    EQUIVALENCE_DIR=$(ECO_WORK)/equivalence_patched

# The spare cell document, generated from the round's spare list
.PHONY: eco-spare-doc
eco-spare-doc: $(ECO_RESULTS)/5_route.odb
	python3 scripts/spare_list.py --list $(ECO_REPORTS)/spare_cells.tsv --tiles $(ECO_REPORTS)/spare_cells_tiles.tsv \
	    --log $(ECO_WORK)/eco.log --run $(or $(RUN),$(error give RUN=name)) \
	    --database "the routed database of release 1.0" --output doc/spare_cells.rst
