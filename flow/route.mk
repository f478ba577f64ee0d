# Clock tree, routing and GDS from the placed design

ROUTE_WORK ?= $(abspath $(or $(BUILD),build))/route
ROUTE_RESULTS = $(ROUTE_WORK)/results/sky130hd/spadebill/base
ROUTE_REPORTS = $(ROUTE_WORK)/reports/sky130hd/spadebill/base
ROUTE_LOGS = $(ROUTE_WORK)/logs/sky130hd/spadebill/base
ROUTE_OBJECTS = $(ROUTE_WORK)/objects/sky130hd/spadebill/base
ROUTE_PLACED ?= $(abspath $(or $(BUILD),build))/flow/results/sky130hd/spadebill/base
ROUTE_SDC = $(abspath constraints/spadebill_flow.sdc)
ROUTE_VIEWS = $(abspath $(or $(VIEWS_DIR),build/views))
ROUTE_HOOKS = $(CURDIR)/flow/hooks_route

# The checks read DEF in the open tool
ROUTE_VIEWER ?= $(or $(LAYOUT_VIEWER),openroad)
ROUTE_DEF_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(foreach macro,$(SRAM_MACROS),$(ROUTE_VIEWS)/$(macro).lef)

# Clock tree
# Timing is repaired in the post-CTS hook, after the SRAM clock pins are hung
# on the built tree and the constraints are read again with propagated clocks.
ROUTE_CTS_SETTINGS = \
    PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl \
    POST_CTS_TCL=$(ROUTE_HOOKS)/post_cts.tcl \
    SKIP_CTS_REPAIR_TIMING=1 \
    ROUTE_SDC_FILE=$(ROUTE_SDC) \
    CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
    $(if $(filter lp sixmacro,$(GRADE)),CTS_LEAF_GATES_TCL=$(CTS_LEAF_GATES_TCL)) \
    CTS_BALANCE_GATES=$(if $(filter 100 compact lp sixmacro,$(GRADE)),1,0) \
    $(if $(filter compact,$(GRADE)),HANG_EARLY_NS=0.25)

# Repair margins of every stage
ROUTE_REPAIR_SETTINGS = \
    HOLD_SLACK_MARGIN=0.1 \
    SETUP_SLACK_MARGIN=0.0

# Global route
# Antennas are repaired in the post-route hook, with a margin on the ratio.
ROUTE_GRT_SETTINGS = \
    PRE_GLOBAL_ROUTE_TCL=$(ROUTE_HOOKS)/pre_global_route.tcl \
    POST_GLOBAL_ROUTE_TCL=$(ROUTE_HOOKS)/post_global_route.tcl \
    MAX_REPAIR_ANTENNAS_ITER_GRT=

# Detailed route, fill and the final report
# The 100 MHz grade and the later grades judge the trim of the read branches
# at ss and ff. Trimmed at ss alone, the 100 MHz grade's AO1r came out
# 0.163 ns early at ff against the schedule's 0.15 ns (run g100_route_04).
ROUTE_DRT_SETTINGS = \
    ROUTE_RCX_SLOW=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    $(if $(filter 100 compact lp sixmacro,$(GRADE)),TRIM_FAST_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre) \
    $(if $(filter compact lp sixmacro,$(GRADE)),TRIM_READ_LEAVES=1 TRIM_MAX_SLEW_NS=0.20)$(if $(filter lp sixmacro,$(GRADE)), TRIM_LOOP_BRANCHES=1 TRIM_MOVE_LATE=1 TRIM_ROUNDS=6)$(if $(filter compact lp,$(GRADE)), TRIM_DELAY_EARLY=1)$(if $(filter compact,$(GRADE)), TRIM_DELAY_BEYOND_NS=0.12 TRIM_ROUNDS=6 TRIM_READ_BRANCHES=1)$(if $(filter sixmacro,$(GRADE)), TRIM_READ_MACROS="f1 f2") \
    TRIM_VIEWER=$(ROUTE_VIEWER) \
    PRE_DETAIL_ROUTE_TCL=$(ROUTE_HOOKS)/pre_detail_route.tcl \
    POST_DETAIL_ROUTE_TCL=$(ROUTE_HOOKS)/post_detail_route.tcl \
    POST_FILLCELL_TCL=$(ROUTE_HOOKS)/post_fillcell.tcl \
    USE_FILL=1 \
    POST_FINAL_REPORT_TCL=$(ROUTE_HOOKS)/post_final_report.tcl

# GDS
# The kit's map puts pins on datatype 20 as well as 16; the lines added to it
# put metal fill on each mask layer's datatype 28.
ROUTE_LAYER_MAP = $(ROUTE_OBJECTS)/sky130hd_gds.map
ROUTE_GDS_SETTINGS = GDS_LAYER_MAP=$(ROUTE_LAYER_MAP)

ROUTE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(ROUTE_WORK) \
    SDC_FILE=$(ROUTE_SDC) SRAM_VIEW_DIR=$(ROUTE_VIEWS) \
    $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
    $(ROUTE_CTS_SETTINGS) $(ROUTE_REPAIR_SETTINGS) $(ROUTE_GRT_SETTINGS) \
    $(ROUTE_DRT_SETTINGS) $(ROUTE_GDS_SETTINGS)

# Run a flow step with its log kept, and show the end of it on failure
define route_step
	@mkdir -p $(ROUTE_LOGS)
	@echo "route: $(1), log in $(ROUTE_WORK)/$(1).log"
	@$(ROUTE_MAKE) $(2) > $(ROUTE_WORK)/$(1).log 2>&1 || { tail -40 $(ROUTE_WORK)/$(1).log; exit 1; }
endef

.PHONY: cts grt route final gds power-sources route-picture skew-report skew-report-case

# Copy the placed design, unless this run works in the placement folder
ifneq ($(abspath $(ROUTE_RESULTS)),$(abspath $(ROUTE_PLACED)))
$(ROUTE_RESULTS)/3_place.odb: $(ROUTE_PLACED)/3_place.odb $(ROUTE_PLACED)/3_place.sdc
	mkdir -p $(ROUTE_RESULTS)
	cp $(ROUTE_PLACED)/3_place.odb $(ROUTE_PLACED)/3_place.sdc $(ROUTE_PLACED)/3_place.def $(ROUTE_RESULTS)/
endif

$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_RESULTS)/3_place.odb flow/cts.tcl $(ROUTE_HOOKS)/post_cts.tcl \
    $(ROUTE_HOOKS)/clock_procs.tcl $(ROUTE_HOOKS)/scan_clock.tcl $(ROUTE_HOOKS)/stage_report.tcl $(ROUTE_SDC) \
    $(if $(filter lp sixmacro,$(GRADE)),$(ROUTE_HOOKS)/word_gates.tcl)
	$(call route_step,cts,do-4_1_cts do-4_cts)
	@cat $(ROUTE_REPORTS)/4_cts_summary.rpt

cts: $(ROUTE_RESULTS)/4_cts.odb

# Skew schedule at ss and ff, one corner a session
# The report reads the stage's DEF in the open tool, as sign-off does. The
# final DEF is timed on parasitics extracted with the kit's rules, earlier ones
# on placement estimates.
SKEW_STAGE ?= 6_final
SKEW_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SKEW_LIBS_ss = $(SKEW_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(foreach macro,$(SRAM_MACROS),$(ROUTE_VIEWS)/$(macro)_ss_100C_1v60_flow.lib)
SKEW_LIBS_ff = $(SKEW_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $(foreach macro,$(SRAM_MACROS),$(ROUTE_VIEWS)/$(macro)_ff_n40C_1v95_flow.lib)
SKEW_RULES_ss = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
SKEW_RULES_ff = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SKEW_PARASITICS_ss = $(if $(filter 6_final,$(SKEW_STAGE)),extract $(SKEW_RULES_ss),placement)
SKEW_PARASITICS_ff = $(if $(filter 6_final,$(SKEW_STAGE)),extract $(SKEW_RULES_ff),placement)
SKEW_DEF ?= $(ROUTE_RESULTS)/$(SKEW_STAGE).def
SKEW_OUT ?= $(ROUTE_REPORTS)/skew_$(SKEW_STAGE)

# Run the report at one corner, on a DEF, into a report file, with parasitics
define skew_run
	rm -f $(3).rpt; SKEW_CORNER=$(1) SKEW_LIBS="$(SKEW_LIBS_$(1))" SKEW_SDC=$(abspath constraints/spadebill_func.sdc) \
	SKEW_PARASITICS="$(4)" SKEW_DEF=$(2) SKEW_LEFS="$(ROUTE_DEF_LEFS)" \
	SKEW_REPORT=$(3).rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(if $(filter lp sixmacro,$(GRADE)),SKEW_GATED_CLASSES=1)$(if $(filter sixmacro,$(GRADE)), SKEW_SIX_MACROS=1) \
	$(ROUTE_VIEWER) -exit -no_init -threads $(THREADS) scripts/skew_report.tcl > $(3).log 2>&1; \
	code=$$?; cat $(3).rpt 2>/dev/null || tail -3 $(3).log
endef

# Both corners run, and the target fails if either misses
skew-report:
	@mkdir -p $(dir $(SKEW_OUT))
	@echo "skew-report: $(SKEW_DEF) at ss and ff"
	@status=0; \
	$(call skew_run,ss,$(SKEW_DEF),$(SKEW_OUT)_ss,$(SKEW_PARASITICS_ss)); [ $$code -eq 0 ] || status=1; \
	$(call skew_run,ff,$(SKEW_DEF),$(SKEW_OUT)_ff,$(SKEW_PARASITICS_ff)); [ $$code -eq 0 ] || status=1; \
	exit $$status

# Global route, judged before detailed routing
# The stage fails on any overflow in the router's final congestion report,
# and its timing is shown for a look before detailed routing.
$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_HOOKS)/pre_global_route.tcl \
    $(ROUTE_HOOKS)/post_global_route.tcl $(ROUTE_HOOKS)/stage_report.tcl
	$(call route_step,grt,do-5_1_grt)
	@cat $(ROUTE_REPORTS)/5_1_grt_summary.rpt
	@overflow=$$(grep -E '^Total +[0-9]' $(ROUTE_WORK)/grt.log | head -1 | awk '{print $$NF}'); \
	    echo "grt: overflow $$overflow"; \
	    if [ "$$overflow" != 0 ]; then mv $@ $(@:.odb=-overflow.odb); exit 1; fi

grt: $(ROUTE_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb $(ROUTE_HOOKS)/pre_detail_route.tcl \
    $(ROUTE_HOOKS)/post_detail_route.tcl $(ROUTE_HOOKS)/trim_view.tcl $(ROUTE_HOOKS)/post_fillcell.tcl $(ROUTE_HOOKS)/clock_procs.tcl
	$(call route_step,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -E 'DRT-0199|Number of violations' $(ROUTE_WORK)/route.log | tail -2

route: $(ROUTE_RESULTS)/5_route.odb

# Metal fill, final database, DEF, netlist and parasitics
$(ROUTE_RESULTS)/6_final.odb: $(ROUTE_RESULTS)/5_route.odb $(ROUTE_HOOKS)/post_final_report.tcl
	$(call route_step,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@cat $(ROUTE_REPORTS)/6_final_summary.rpt

final: $(ROUTE_RESULTS)/6_final.odb

# GDS
$(ROUTE_LAYER_MAP): $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
	mkdir -p $(@D)
	cp $< $@
	printf '%s\n' '' 'met1 FILL 36 28' 'met2 FILL 41 28' 'met3 FILL 34 28' 'met4 FILL 51 28' 'met5 FILL 59 28' >> $@

$(ROUTE_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/6_final.odb $(ROUTE_LAYER_MAP)
	$(call route_step,gds,do-gds)
	@grep -E 'ERROR|All LEF cells|No orphan' $(ROUTE_WORK)/gds.log

gds: $(ROUTE_RESULTS)/6_final.gds

# Feed points of the supplies for the IR drop check, as a fragment of the
# sign-off configuration
$(ROUTE_REPORTS)/power_sources.toml: $(ROUTE_RESULTS)/6_final.odb flow/power_sources.tcl
	SOURCES_DEF=$(ROUTE_RESULTS)/6_final.def SOURCES_LEFS="$(ROUTE_DEF_LEFS)" SOURCES_OUTPUT=$@ \
	    $(ROUTE_VIEWER) -exit -no_init flow/power_sources.tcl > $(ROUTE_WORK)/power_sources.log 2>&1 \
	    || { tail -5 $(ROUTE_WORK)/power_sources.log; exit 1; }
	@grep '^power_sources' $(ROUTE_WORK)/power_sources.log

power-sources: $(ROUTE_REPORTS)/power_sources.toml

# Draw the routed design
route-picture: $(ROUTE_RESULTS)/6_final.odb
	LAYOUT_LEFS="$(ROUTE_DEF_LEFS)" LAYOUT_DEF=$(ROUTE_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(ROUTE_WORK)/route.png QT_QPA_PLATFORM=offscreen \
	    $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(ROUTE_WORK)/picture.log 2>&1

# Show the report failing on a routed design whose AE0 write clock is late,
# and on parasitics that are missing
ROUTE_CASES = $(ROUTE_WORK)/cases

skew-report-case: $(ROUTE_RESULTS)/6_final.odb
	@mkdir -p $(ROUTE_CASES)
	CASE_LIBS="$(SKEW_LIBS_ss)" CASE_LEFS="$(ROUTE_DEF_LEFS)" CASE_DEF=$(ROUTE_RESULTS)/6_final.def \
	    CASE_OUTPUT=$(ROUTE_CASES)/late_write_clock.def \
	    $(ROUTE_VIEWER) -exit -no_init tests/cases/skew_late_write_clock.tcl > $(ROUTE_CASES)/late_write_clock.log 2>&1
	@echo "skew-report-case: late AE0 write clock must fail"
	@$(call skew_run,ss,$(ROUTE_CASES)/late_write_clock.def,$(ROUTE_CASES)/late_write_clock_ss,extract $(SKEW_RULES_ss)); \
	    [ $$code -eq 1 ] && grep -q 'FAIL AE0w lands' $(ROUTE_CASES)/late_write_clock_ss.log
	@echo "skew-report-case: missing parasitics must fail"
	@$(call skew_run,ff,$(ROUTE_RESULTS)/6_final.def,$(ROUTE_CASES)/missing_parasitics_ff,spef $(ROUTE_CASES)/missing.spef); \
	    [ $$code -eq 2 ] && grep -q 'ERROR cannot read' $(ROUTE_CASES)/missing_parasitics_ff.log
	@echo "skew-report-case: PASS, both bad inputs were refused"
