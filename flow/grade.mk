# 100 MHz grade targets and path classes

# Worst setup path of each path class at ss, on the placed design with
# placement estimates or on a routed DEF with its parasitics
CLASSES_STAGE ?= place
CLASSES_DEF_place = $(LAYOUT_RESULTS)/3_place.def
CLASSES_PARASITICS_place = placement
CLASSES_DEF_final = $(FINAL_RESULTS)/6_final.def
CLASSES_PARASITICS_final = spef $(abspath $(FIGURES_SPEF_DIR))/ss_100C_1v60.spef
CLASSES_DIR = $(abspath $(BUILD))/classes
CLASSES_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(foreach macro,$(SRAM_MACROS),$(abspath $(VIEWS_DIR))/$(macro)_ss_100C_1v60.lib)

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASSES_DIR)
	@echo "path-classes: $(CLASSES_DEF_$(CLASSES_STAGE)) at ss"
	@CLASSES_LIBS="$(CLASSES_LIBS)" CLASSES_LEFS="$(ROUTE_DEF_LEFS)" CLASSES_DEF=$(CLASSES_DEF_$(CLASSES_STAGE)) \
	    CLASSES_SDC=$(abspath constraints/$(TOP)_func.sdc) CLASSES_PARASITICS="$(CLASSES_PARASITICS_$(CLASSES_STAGE))" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd CLASSES_OUT=$(CLASSES_DIR)/$(CLASSES_STAGE).tsv \
	    $(if $(filter lp sixmacro,$(GRADE)),CLASSES_GRADE=$(GRADE)) $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) scripts/path_classes.tcl \
	    > $(CLASSES_DIR)/$(CLASSES_STAGE).log 2>&1; status=$$?; \
	    grep '^path_classes:' $(CLASSES_DIR)/$(CLASSES_STAGE).log; exit $$status

# Show the report refusing a class that matches nothing
.PHONY: path-classes-case
path-classes-case:
	@mkdir -p $(CLASSES_DIR)/case
	sed 's/{u_fft16.u_twiddle.\*}/{u_fft16.u_no_such_unit.*}/' scripts/path_classes.tcl > $(CLASSES_DIR)/case/path_classes.tcl
	@! CLASSES_LIBS="$(CLASSES_LIBS)" CLASSES_LEFS="$(ROUTE_DEF_LEFS)" CLASSES_DEF=$(CLASSES_DEF_place) \
	    CLASSES_SDC=$(abspath constraints/$(TOP)_func.sdc) CLASSES_PARASITICS=placement \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd CLASSES_OUT=$(CLASSES_DIR)/case/place.tsv \
	    $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) $(CLASSES_DIR)/case/path_classes.tcl \
	    > $(CLASSES_DIR)/case/place.log 2>&1
	@grep -q 'path_classes: ERROR class fft16_twiddle matches nothing' $(CLASSES_DIR)/case/place.log
	@echo "path-classes-case: PASS, a class that matches nothing was refused"

# Run a target in the 100 MHz grade
.PHONY: synth-100 place-100 path-classes-100 bench-100 timing-figures-100
synth-100 place-100 path-classes-100 bench-100 timing-figures-100:
	$(MAKE) GRADE=100 $(patsubst %-100,%,$@)

# Parasitics that the grade's sign-off extracted, for the timing figures
ifeq ($(GRADE),100)
FIGURES_SPEF_DIR = build/signoff/$(TOP)_100/parasitics
endif

# Final layout of the grade
GRADE_FINAL_RESULTS = $(FINAL_RESULTS)

# Crossing hold ECO on the routed layout
# Delay cells go in front of the data pins in the change list, only the new
# cells are placed, and only the nets whose pins changed are routed again. The
# result is the variant "hold" of the route folder, and the grade's final
# layout.
HOLD_RESULTS = $(ROUTE_WORK)/results/sky130hd/spadebill/hold
HOLD_REPORTS = $(ROUTE_WORK)/reports/sky130hd/spadebill/hold
HOLD_WORK = $(abspath $(or $(BUILD),build))/hold_eco
HOLD_CHANGES = flow/grade_eco/crossing_hold.tsv

$(HOLD_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/6_final.odb flow/grade_eco/hold_eco.tcl $(HOLD_CHANGES) \
    $(ROUTE_HOOKS)/pre_global_route.tcl
	@mkdir -p $(HOLD_RESULTS) $(HOLD_REPORTS) $(HOLD_WORK)
	@rm -f $@
	@echo "hold-eco: $(HOLD_CHANGES) on the routed grade, log in $(HOLD_WORK)/hold_eco.log"
	@HOLD_ECO_THREADS=$(THREADS) HOLD_ECO_START_DB=$(ROUTE_RESULTS)/6_final.odb HOLD_ECO_CHANGES=$(abspath $(HOLD_CHANGES)) \
	    HOLD_ECO_OUT_DIR=$(HOLD_REPORTS) HOLD_ECO_OUT_DB=$@ HOLD_ECO_LIBS="$(SKEW_LIBS_ss)" HOLD_ECO_FAST_LIBS="$(SKEW_LIBS_ff)" \
	    HOLD_ECO_SDC=$(ROUTE_RESULTS)/6_final.sdc HOLD_ECO_FILL_CELLS="$(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))" \
	    ROUTE_HOOKS=$(ROUTE_HOOKS) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/grade_eco/hold_eco.tcl > $(HOLD_WORK)/hold_eco.log 2>&1 \
	    || { tail -40 $(HOLD_WORK)/hold_eco.log; exit 1; }
	@grep '^hold_eco:' $(HOLD_WORK)/hold_eco.log | grep -v 'hold_eco: reroute'
	cp $(ROUTE_RESULTS)/6_final.sdc $(HOLD_RESULTS)/5_route.sdc

$(HOLD_RESULTS)/6_final.odb: $(HOLD_RESULTS)/5_route.odb $(ROUTE_HOOKS)/post_final_report.tcl
	$(call route_step,hold_final,FLOW_VARIANT=hold do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@cat $(HOLD_REPORTS)/6_final_summary.rpt

$(HOLD_RESULTS)/6_final.gds: $(HOLD_RESULTS)/6_final.odb $(ROUTE_LAYER_MAP)
	$(call route_step,hold_gds,FLOW_VARIANT=hold do-gds)
	@grep -E 'ERROR|All LEF cells|No orphan' $(ROUTE_WORK)/hold_gds.log

.PHONY: hold-eco hold-skew-report
hold-eco: $(HOLD_RESULTS)/6_final.gds

hold-skew-report: $(HOLD_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory skew-report SKEW_DEF=$(HOLD_RESULTS)/6_final.def SKEW_OUT=$(HOLD_REPORTS)/skew_6_final
GRADE_CHAINS = $(LAYOUT_RESULTS)/scan_chains.txt
GRADE_SPARES = $(LAYOUT_RESULTS)/spare_cells.tsv

# The 100 MHz grade from the RTL to GDS, its own checks and the whole sign-off.
# SIGNOFF_ARGS=--record keeps its figures and --release applies the release bars.
.PHONY: signoff-100 signoff-grade
signoff-100:
	$(MAKE) GRADE=100 signoff-grade

signoff-grade:
	@[ "$(GRADE)" = 100 ] || { echo "signoff-grade: run it as make signoff-100"; exit 1; }
	$(MAKE) grade-layout
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# The 90 MHz grade: the same layout and checks, signed off with clk_core at its
# default period of 11.111 ns
.PHONY: signoff-90-grade grade-layout
signoff-90-grade:
	@[ "$(GRADE)" = 100 ] || { echo "signoff-90-grade: run it as make signoff"; exit 1; }
	$(MAKE) grade-layout
	env -u CLK_CORE_PERIOD_NS signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS)

# The grade's layout and the project's checks on it
grade-layout:
	$(MAKE) views check-views synth
	$(MAKE) place-checks check-floorplan pin-compare path-classes
	$(MAKE) gds skew-report
	$(MAKE) hold-eco hold-skew-report
	$(MAKE) pin-compare PIN_COMPARE_DEF=$(GRADE_FINAL_RESULTS)/6_final.def
	$(MAKE) scan-check scan-check-case SCAN_CHECK_NETLIST=$(GRADE_FINAL_RESULTS)/6_final.v \
	    SCAN_CHECK_SPARES=$(GRADE_SPARES) SCAN_CHECK_CHAINS=$(GRADE_CHAINS) \
	    SCAN_CHECK_EXCEPTIONS=flow/scan_exceptions_100.tsv
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim.sh $(GRADE_FINAL_RESULTS)/6_final.v $(GRADE_CHAINS) $(BUILD)/scan_shift_final
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/final scripts/reset_xprop_sim.sh netlist $(GRADE_FINAL_RESULTS)/6_final.v

# Hand-off views of the grade, their read-back, and the abstract's pins and
# outline against release 1.2's
.PHONY: handoff-100 handoff-check-100 handoff-check-case-100
handoff-100 handoff-check-case-100:
	$(MAKE) GRADE=100 $(patsubst %-100,%,$@)

handoff-check-100:
	$(MAKE) GRADE=100 handoff-check pin-compare-lef pin-compare-lef-case

# Skew schedule table of the grade, from the skew report of its final layout
.PHONY: skew-report-100 skew-schedule-100
skew-report-100:
	$(MAKE) GRADE=100 hold-skew-report

skew-schedule-100:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "skew-schedule-100: give RUN=name and COMMIT=hash"; exit 1; }
	scripts/skew_schedule_table.py --grade 100 --ss build/grade_100/route/reports/sky130hd/spadebill/hold/skew_6_final_ss.rpt \
	    --ff build/grade_100/route/reports/sky130hd/spadebill/hold/skew_6_final_ff.rpt \
	    --run $(RUN) --commit $(COMMIT) --output doc/skew_schedule_100.rst

# Draw the grade's final layout
.PHONY: hold-picture
hold-picture: $(HOLD_RESULTS)/6_final.odb
	LAYOUT_LEFS="$(ROUTE_DEF_LEFS)" LAYOUT_DEF=$(HOLD_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(HOLD_WORK)/route.png QT_QPA_PLATFORM=offscreen \
	    $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(HOLD_WORK)/picture.log 2>&1
