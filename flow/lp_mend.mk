# Low-power revision: the readout FIFO's mend as a functional ECO on release
# 4.0's routed layout
#
# Release 4.0's layout met every target of the revision, its clk_core
# insertion delay among them, and its RTL differs from the mended RTL only in
# the readout FIFO, the dump's judging counter and their connections. So the
# revision's layout is release 4.0's, built by the flow of the release's own
# commit from a copy of the repository at that commit, with the mend brought
# in as a functional ECO: the changed registers' fan-in cones from the
# synthesized netlist of the mended RTL, the registers that the mend removes
# taken out, the write pointer moved to the free clock, the asynchronous
# resets that the mend drops tied inactive, and the new registers put in the
# scan chains (flow/eco/eco.tcl, flow/eco/scan_eco.tcl). Every cell of the
# release stays where it was, the clock tree included, and only the nets
# whose pins changed are routed again. The result is the variant "mend" of
# the revision's route folder.

LP40_COMMIT = ccecd21
LP40_DEF_MD5 = 96464226717e03ab2fbfa3a51699ce9c
LP40_THREADS = 4
# The ECO round runs at a fixed thread count, so that it repeats exactly
MEND_THREADS = 8
LP40_SRC = $(abspath build)/release_4_0/src
LP40_BUILD = $(LP40_SRC)/build/grade_lp
LP40_PLACED = $(LP40_BUILD)/flow/results/sky130hd/spadebill/base
LP40_FINAL = $(LP40_BUILD)/route/results/sky130hd/spadebill/recover
LP40_SYNTH = $(LP40_BUILD)/synth/$(TOP).v
LP40_LOG = $(abspath build)/release_4_0/build.log

MEND_WORK = $(abspath build)/grade_lp/mend
MEND_RESULTS = $(abspath build)/grade_lp/route/results/sky130hd/spadebill/mend
MEND_REPORTS = $(abspath build)/grade_lp/route/reports/sky130hd/spadebill/mend
MEND_PATCHED_NETLIST = $(MEND_WORK)/patched/$(TOP).v
MEND_CHAINS = $(MEND_REPORTS)/scan_chains.txt
MEND_LIBS = $(CELL_LIB_SLOW) $(abspath $(SLOW_FLOW_VIEWS))
MEND_FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $(abspath $(FAST_FLOW_VIEWS))
MEND_PATCH_ARGS = --layout-changes --liberty $(MEND_LIBS) --inserted 'scan_out*' 'scan_lockup_*' 'spare_*'

# Setup and hold margins of the repair of the patched paths, on placement
# estimates, as in release 1.1's ECO; other paths stay held
MEND_SETUP_MARGIN = 1.2
MEND_HOLD_MARGIN = 0.1
# Release 4.0's shares of met1 and met2 for the incremental global route
MEND_GRT_ADJUSTMENTS = 0.40 0.30
# The write pointer's twelve flip-flops, moved to the free clock, hang on a
# leaf buffer of their own (ECO_MOVED_LEAF in flow/eco/eco.tcl): on the
# nearest leaf, a buf_4, they broke the clock slew limit at tt (205 ps
# against 150 ps, run lp_signoff_04), and three on each of four leaves still
# did (164 ps, run lp_mend_02). The new registers take at most three to a leaf.
MEND_LEAF_ADDS = 3

# Release 4.0's layout, by the flow of its commit
# The copy is taken with git archive, so the clone needs the commit in its
# history. The release's make runs without this make's command-line
# variables and at the thread count that the release was built with.
$(LP40_FINAL)/6_final.odb:
	@git cat-file -e $(LP40_COMMIT)^{commit} 2>/dev/null || \
	    { echo "lp-mend: commit $(LP40_COMMIT) of release 4.0 is not in this clone's history"; exit 1; }
	rm -rf $(LP40_SRC) && mkdir -p $(LP40_SRC)
	git archive $(LP40_COMMIT) | tar -x -C $(LP40_SRC)
	@echo "lp-mend: release 4.0's layout at commit $(LP40_COMMIT), log in $(LP40_LOG)"
	@env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL -u GRADE -u CLK_CFG_WINDOW_NS -u CLK_CORE_PERIOD_NS \
	    $(MAKE) -C $(LP40_SRC) GRADE=lp THREADS=$(LP40_THREADS) views synth place power-recovery \
	    > $(LP40_LOG) 2>&1 || { tail -40 $(LP40_LOG); exit 1; }

.PHONY: lp-release-layout lp-mend-start-check lp-mend-start-check-case
lp-release-layout: $(LP40_FINAL)/6_final.odb

# The ECO starts only from release 4.0's layout as released: its final DEF
# must have the sum that the release record gives
LP_MEND_START_DEF ?= $(LP40_FINAL)/6_final.def
lp-mend-start-check: $(LP40_FINAL)/6_final.odb
	@sum=$$(md5sum < $(LP_MEND_START_DEF) | cut -d' ' -f1); \
	    if [ "$$sum" != "$(LP40_DEF_MD5)" ]; then \
	        echo "lp-mend-start-check: FAIL, $(LP_MEND_START_DEF) has MD5 $$sum, release 4.0 has $(LP40_DEF_MD5)"; exit 1; fi; \
	    echo "lp-mend-start-check: PASS, the start is release 4.0's layout ($$sum)"

# Show the check refusing a start that differs from the release by one placed cell
lp-mend-start-check-case: $(LP40_FINAL)/6_final.odb
	@mkdir -p $(MEND_WORK)/cases
	sed '0,/ + PLACED ( \([0-9]*\)0 /s// + PLACED ( \15 /' $(LP40_FINAL)/6_final.def > $(MEND_WORK)/cases/start.def
	! $(MAKE) --no-print-directory lp-mend-start-check LP_MEND_START_DEF=$(MEND_WORK)/cases/start.def
	@echo "lp-mend-start-check-case: PASS, a start with one cell moved was refused"

# The patch for the layout, matched against the release's final netlist,
# with clock pins judged on the release's synthesized netlist, since the
# layout's tree adds clock gates that synthesis does not have
$(MEND_WORK)/patch.tcl: scripts/eco_patch.py $(LP40_FINAL)/6_final.odb $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --start $(LP40_FINAL)/6_final.v --start-synth $(LP40_SYNTH) \
	    --new $(SYNTH_NETLIST) $(MEND_PATCH_ARGS) --tcl $@ --report $(MEND_WORK)/patch.txt

# The synthesized netlist that sign-off reads: release 4.0's synthesized
# netlist with the same patch and its dead gates swept
$(MEND_PATCHED_NETLIST): scripts/eco_patch.py $(LP40_FINAL)/6_final.odb $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --start $(LP40_SYNTH) --start-synth $(LP40_SYNTH) \
	    --new $(SYNTH_NETLIST) $(MEND_PATCH_ARGS) --netlist $@ --report $(@D)/patch.txt

# One round on the release's layout: patch, sweep, scan chains, placement of
# the new cells only, repair of the patched paths and routing of the nets
# whose pins changed
$(MEND_RESULTS)/5_route.odb: $(MEND_WORK)/patch.tcl flow/eco/eco.tcl flow/eco/scan_eco.tcl \
    $(ROUTE_HOOKS)/pre_global_route.tcl
	@$(MAKE) --no-print-directory lp-mend-start-check
	@mkdir -p $(MEND_RESULTS) $(MEND_REPORTS)
	@rm -f $@
	@echo "lp-mend: ECO round on release 4.0's layout, log in $(MEND_WORK)/eco.log"
	@ECO_THREADS=$(MEND_THREADS) ECO_START_DB=$(LP40_FINAL)/6_final.odb ECO_PATCH=$(MEND_WORK)/patch.tcl \
	    ECO_OUT_DIR=$(MEND_REPORTS) ECO_FIGURES=$(MEND_REPORTS)/eco_figures.tsv ECO_OUT_DB=$@ \
	    ECO_LIBS="$(MEND_LIBS)" ECO_FAST_LIBS="$(MEND_FAST_LIBS)" ECO_HOLD_MARGIN=$(MEND_HOLD_MARGIN) \
	    ECO_SDC=$(LP40_FINAL)/5_route.sdc ROUTE_HOOKS=$(ROUTE_HOOKS) GRT_LOWER_ADJUSTMENTS="$(MEND_GRT_ADJUSTMENTS)" \
	    ECO_SETUP_MARGIN=$(MEND_SETUP_MARGIN) ECO_SCAN_CHAINS_IN=$(LP40_PLACED)/scan_chains.txt \
	    ECO_SCAN_CHAINS_OUT=$(MEND_CHAINS) ECO_LEAF_ADDS=$(MEND_LEAF_ADDS) ECO_MOVED_LEAF=1 \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FILL_CELLS="$(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))" \
	    $(OPENROAD_EXE) -exit -no_init -threads $(MEND_THREADS) flow/eco/eco.tcl > $(MEND_WORK)/eco.log 2>&1 \
	    || { tail -40 $(MEND_WORK)/eco.log; exit 1; }
	@grep '^eco:' $(MEND_WORK)/eco.log
	cp $(LP40_FINAL)/5_route.sdc $(MEND_RESULTS)/5_route.sdc

# Metal fill, final database, DEF, netlist and parasitics, and the GDS
$(MEND_RESULTS)/6_final.odb: $(MEND_RESULTS)/5_route.odb $(ROUTE_HOOKS)/post_final_report.tcl
	$(call route_step,mend_final,FLOW_VARIANT=mend do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@cat $(MEND_REPORTS)/6_final_summary.rpt

$(MEND_RESULTS)/6_final.gds: $(MEND_RESULTS)/6_final.odb $(ROUTE_LAYER_MAP)
	$(call route_step,mend_gds,FLOW_VARIANT=mend do-gds)
	@grep -E 'ERROR|All LEF cells|No orphan' $(ROUTE_WORK)/mend_gds.log

.PHONY: lp-mend lp-mend-skew-report lp-mend-netlist
lp-mend: $(MEND_RESULTS)/6_final.gds $(MEND_PATCHED_NETLIST)

lp-mend-netlist: $(MEND_PATCHED_NETLIST)

lp-mend-skew-report: $(MEND_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory skew-report SKEW_DEF=$(MEND_RESULTS)/6_final.def SKEW_OUT=$(MEND_REPORTS)/skew_6_final

# The frozen-layout exceptions of sign-off, generated from the round's cell
# list: the cells that the patch removes, the flip-flops that it adds to the
# clock tree and those that it moves to another clock
LP_MEND_FROZEN = signoff/spadebill_lp_frozen.toml
LP_MEND_FROZEN_ARGS = --fix "the readout FIFO's mend" --fan-in-of "the changed registers of the readout FIFO and the dump" \
    --no-spares --regenerate "make GRADE=lp lp-mend-frozen-update" --compare "make GRADE=lp lp-mend-frozen-check"

.PHONY: lp-mend-frozen-check lp-mend-frozen-update
lp-mend-frozen-check: $(MEND_RESULTS)/5_route.odb
	python3 scripts/eco_frozen.py $(MEND_REPORTS)/eco_cells.tsv $(LP_MEND_FROZEN_ARGS) --output $(MEND_WORK)/frozen.toml
	@cmp -s $(MEND_WORK)/frozen.toml $(LP_MEND_FROZEN) || { diff $(LP_MEND_FROZEN) $(MEND_WORK)/frozen.toml | head -20; \
	    echo "lp-mend-frozen-check: FAIL, $(LP_MEND_FROZEN) differs from this build's cell list"; exit 1; }
	@echo "lp-mend-frozen-check: PASS, $(LP_MEND_FROZEN) lists this build's removed cells and added and moved flip-flops"

lp-mend-frozen-update: $(MEND_RESULTS)/5_route.odb
	python3 scripts/eco_frozen.py $(MEND_REPORTS)/eco_cells.tsv $(LP_MEND_FROZEN_ARGS) --output $(LP_MEND_FROZEN)

# Show the ECO's chain-link check refusing a list with two neighbours traded
# and a layout with a link that skips an element
.PHONY: lp-mend-scan-case
lp-mend-scan-case: $(MEND_RESULTS)/6_final.odb
	@mkdir -p $(MEND_WORK)/cases
	SCAN_ECO_CASE_DB=$(MEND_RESULTS)/6_final.odb SCAN_ECO_CASE_CHAINS=$(MEND_CHAINS) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/eco/scan_eco_case.tcl \
	    > $(MEND_WORK)/cases/scan_eco_case.log 2>&1 || { tail -20 $(MEND_WORK)/cases/scan_eco_case.log; exit 1; }
	@grep '^scan_eco_case:' $(MEND_WORK)/cases/scan_eco_case.log

# Show the comparison refusing an exception file with one name left out
.PHONY: lp-mend-frozen-check-case
lp-mend-frozen-check-case: $(MEND_RESULTS)/5_route.odb
	@mkdir -p $(MEND_WORK)/cases
	grep -v '"eco_clock_leaf_0",' $(LP_MEND_FROZEN) > $(MEND_WORK)/cases/frozen_short.toml
	! cmp -s $(MEND_WORK)/cases/frozen_short.toml $(LP_MEND_FROZEN)
	! $(MAKE) --no-print-directory lp-mend-frozen-check LP_MEND_FROZEN=$(MEND_WORK)/cases/frozen_short.toml
	@echo "lp-mend-frozen-check-case: PASS, an exception file without the new leaf buffer was refused"
