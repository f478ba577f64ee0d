# Layout flow to detailed placement

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_WORK = $(abspath $(or $(BUILD),build))/flow
LAYOUT_VIEWS = $(abspath $(or $(VIEWS_DIR),build/views))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/sky130hd/spadebill/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/sky130hd/spadebill/base
LAYOUT_NETLIST ?= $(firstword $(SYNTH_NETLIST_FILES) $(or $(BUILD),build)/synth/spadebill.v)
LAYOUT_SDC ?= constraints/spadebill_flow.sdc
LAYOUT_SETTINGS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/macros.tcl flow/pins.tcl \
    flow/pdn.tcl $(wildcard flow/hooks/*.tcl)
ifeq ($(GRADE),100)
LAYOUT_SETTINGS += flow/eco/spares.tcl flow/pins_release_1_2.tsv
PLACE_CHECK_SPARES = $(LAYOUT_RESULTS)/spare_cells.tsv
endif
ifeq ($(GRADE),compact)
LAYOUT_SETTINGS += flow/config_compact.mk flow/eco/spares.tcl flow/pins_release_1_2.tsv
PLACE_CHECK_SPARES = $(LAYOUT_RESULTS)/spare_cells.tsv
endif
ifeq ($(GRADE),lp)
LAYOUT_SETTINGS += flow/config_lp.mk flow/eco/spares.tcl flow/pins_release_1_2.tsv
PLACE_CHECK_SPARES = $(LAYOUT_RESULTS)/spare_cells.tsv
endif
ifeq ($(GRADE),sixmacro)
LAYOUT_SETTINGS += flow/config_sixmacro.mk flow/eco/spares.tcl flow/pins_release_1_2.tsv
PLACE_CHECK_SPARES = $(LAYOUT_RESULTS)/spare_cells.tsv
endif
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(LAYOUT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $(LAYOUT_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
LAYOUT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(LAYOUT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60_flow.lib \
    $(LAYOUT_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_flow.lib

# Pictures and the floorplan check read the DEF in the open tool
LAYOUT_VIEWER ?= openroad

# The low-power revision's and the six-macro derivative's settings files read
# flow/config.mk first
LAYOUT_CONFIG = flow/$(if $(filter lp,$(GRADE)),config_lp.mk,$(if $(filter sixmacro,$(GRADE)),config_sixmacro.mk,config.mk))

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) SRAM_VIEW_DIR=$(LAYOUT_VIEWS) \
    $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place picture check-floorplan check-floorplan-case place-checks place-checks-case

# Stage the netlist and constraints
# The flow takes them as its synthesis results. A copy is replaced only when
# its content differs, and then, as after a change to the layout settings, the
# flow starts again from the floorplan.
.PHONY: layout-inputs-changed
layout-inputs-changed:

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) layout-inputs-changed
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(LAYOUT_RESULTS)/1_synth.odb; }

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) layout-inputs-changed
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(LAYOUT_RESULTS)/1_synth.odb; }

$(LAYOUT_WORK)/settings.stamp: $(LAYOUT_SETTINGS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.odb
	touch $@

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc \
    $(LAYOUT_WORK)/settings.stamp $(LAYOUT_LEFS) $(LAYOUT_LIBS)

floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) floorplan
	cp $(LAYOUT_RESULTS)/2_4_floorplan_pdn.def $(LAYOUT_RESULTS)/2_floorplan.def

# Place, then estimate congestion by a global route that is not kept
place: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) place
	cp $(LAYOUT_RESULTS)/2_4_floorplan_pdn.def $(LAYOUT_RESULTS)/2_floorplan.def
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_RESULTS)/3_place.def
	$(LAYOUT_MAKE) RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl run > $(LAYOUT_REPORTS)/3_place_congestion.log 2>&1 \
	    || { tail -20 $(LAYOUT_REPORTS)/3_place_congestion.log; exit 1; }
	grep -E 'GRT-9011|Total  ' $(LAYOUT_REPORTS)/3_place_congestion.log

# Draw the placed design
picture: place
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def \
	LAYOUT_IMAGE=$(LAYOUT_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	$(LAYOUT_VIEWER) -exit -no_init -no_splash -threads 4 flow/picture.tcl

# Hold the placed design to the floorplan and scan targets
# The derivative's outline is held to its own figures
ifeq ($(GRADE),compact)
CHECK_OUTLINE_TARGETS = CHECK_UTIL_PERCENT=60.2 CHECK_ASPECT=1.928 CHECK_DIE_AREA_MAX=4130000
endif
ifeq ($(GRADE),sixmacro)
CHECK_OUTLINE_TARGETS = CHECK_DIE_AREA_MAX=4950000 CHECK_SIX_MACROS=1
endif
CHECK_FLOORPLAN = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(LAYOUT_LIBS)" \
    CHECK_CONFIG="$(CURDIR)/flow/config.mk $(if $(filter compact,$(GRADE)),$(CURDIR)/flow/config_compact.mk)$(if $(filter lp,$(GRADE)),$(CURDIR)/flow/config_lp.mk)$(if $(filter sixmacro,$(GRADE)),$(CURDIR)/flow/config_sixmacro.mk)" \
    $(CHECK_OUTLINE_TARGETS) \
    CHECK_SPARES=$(PLACE_CHECK_SPARES) \
    $(LAYOUT_VIEWER) -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

check-floorplan: place
	CHECK_FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_1_floorplan.def \
	CHECK_PLACED_DEF=$(LAYOUT_RESULTS)/3_place.def $(CHECK_FLOORPLAN)

# Show the check failing on a macro turned by R90
check-floorplan-case: place
	CASE_LEFS="$(LAYOUT_LEFS)" CASE_DEF=$(LAYOUT_RESULTS)/3_place.def \
	CASE_OUTPUT=$(LAYOUT_WORK)/case_macro_r90.def \
	$(LAYOUT_VIEWER) -exit -no_init -no_splash tests/cases/floorplan_macro_r90.tcl
	! CHECK_FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_1_floorplan.def \
	CHECK_PLACED_DEF=$(LAYOUT_WORK)/case_macro_r90.def $(CHECK_FLOORPLAN)

# Hold the placed design to its constraints, macros and supplies, and write its netlist
# The stock run target pipes its log, so the verdict is read from the log.
place-checks: place
	$(LAYOUT_MAKE) RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
	    PLACE_CHECK_LIBS="$(LAYOUT_LIBS)" PLACE_CHECK_SDC=$(abspath constraints/spadebill_func.sdc) \
	    PLACE_CHECK_SPARES=$(PLACE_CHECK_SPARES) run \
	    > $(LAYOUT_REPORTS)/place_checks.log 2>&1 || true
	grep '^place checks:' $(LAYOUT_REPORTS)/place_checks.log
	grep -q '^place checks: PASS' $(LAYOUT_REPORTS)/place_checks.log

# Show the placed checks failing on constraints that match nothing
place-checks-case: place
	$(LAYOUT_MAKE) RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_case \
	    PLACE_CHECK_LIBS="$(LAYOUT_LIBS)" PLACE_CHECK_SDC=$(abspath tests/cases/place_checks_unmatched.sdc) run \
	    > $(LAYOUT_REPORTS)/place_checks_case.log 2>&1 || true
	grep '^place checks:' $(LAYOUT_REPORTS)/place_checks_case.log
	grep -q '^place checks: FAIL.*match nothing' $(LAYOUT_REPORTS)/place_checks_case.log

# Show the placed checks failing on a spare flip-flop left off the spare list
.PHONY: place-checks-spares-case
place-checks-spares-case: place
	@test -s $(PLACE_CHECK_SPARES) || { echo "place-checks-spares-case: no spare list $(PLACE_CHECK_SPARES)"; exit 1; }
	awk -F'\t' 'NR == 1 || !($$3 ~ /^sdf/ && !dropped++)' $(PLACE_CHECK_SPARES) > $(LAYOUT_WORK)/spares_one_dropped.tsv
	$(LAYOUT_MAKE) RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_spares_case \
	    PLACE_CHECK_LIBS="$(LAYOUT_LIBS)" PLACE_CHECK_SDC=$(abspath constraints/spadebill_func.sdc) \
	    PLACE_CHECK_SPARES=$(LAYOUT_WORK)/spares_one_dropped.tsv run \
	    > $(LAYOUT_REPORTS)/place_checks_spares_case.log 2>&1 || true
	grep '^place checks:' $(LAYOUT_REPORTS)/place_checks_spares_case.log | grep -v '^place checks:   '
	grep -q '^place checks: Warning: 1 unclocked register/latch pins besides the spares' $(LAYOUT_REPORTS)/place_checks_spares_case.log
	grep -q '^place checks: FAIL' $(LAYOUT_REPORTS)/place_checks_spares_case.log
	@echo "place-checks-spares-case: PASS, a spare flip-flop off the list was refused"

# Flush a pattern through every scan chain of the placed netlist
scan-shift: place-checks
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim.sh $(LAYOUT_RESULTS)/3_place.v $(LAYOUT_RESULTS)/scan_chains.txt $(LAYOUT_WORK)/scan_shift

# Show the scan shift simulation failing on a chain that skips a flip-flop
scan-shift-case: place-checks
	SIMULATOR="$(SIMULATOR)" WORK=$(LAYOUT_WORK)/scan_shift_case tests/cases/scan_shift_skipped_flop.sh $(LAYOUT_RESULTS)/3_place.v $(LAYOUT_RESULTS)/scan_chains.txt
