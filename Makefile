# Spadebill build

# Design
TOP = spadebill
PFB_TAPS ?= 4
THREADS ?= 4

# Speed grade
# GRADE=90 is the released 90 MHz grade (releases 1.0 to 1.2). GRADE=100 is the
# 100 MHz grade: design_100.json's sources, the same constraints with clk_core
# at 10.0 ns (CLK_CORE_PERIOD_NS), its own build folder and its own sign-off
# configuration. The targets ending in -100 run a target in that grade.
# GRADE=compact is the area-reduced derivative: design.json's sources at
# 90 MHz on an outline of its own, with the clk_cfg alignment window
# (CLK_CFG_WINDOW_NS) in its constraints, its own build folder and sign-off
# configuration. The targets ending in -compact run a target in it. GRADE=lp
# is the low-power revision: design_lp.json's sources on the 90 MHz grade's
# die and pins, with the same window, in build/grade_lp; the targets ending in
# -lp run a target in it. GRADE=sixmacro is the six-macro derivative:
# design_sixmacro.json's sources, release 4.0's with F3 and F4 in flip-flop
# memories, on an outline of its own with the same window, in
# build/grade_sixmacro; the targets ending in -sixmacro run a target in it. No
# other grade sets the window, so their constraints read as before.
GRADE ?= 90
ifeq ($(GRADE),100)
BUILD ?= build/grade_100
export CLK_CORE_PERIOD_NS = 10.0
unexport CLK_CFG_WINDOW_NS
else ifeq ($(GRADE),compact)
BUILD ?= build/grade_compact
unexport CLK_CORE_PERIOD_NS
export CLK_CFG_WINDOW_NS = 0.17
else ifeq ($(GRADE),lp)
BUILD ?= build/grade_lp
unexport CLK_CORE_PERIOD_NS
export CLK_CFG_WINDOW_NS = 0.17
else ifeq ($(GRADE),sixmacro)
BUILD ?= build/grade_sixmacro
unexport CLK_CORE_PERIOD_NS
export CLK_CFG_WINDOW_NS = 0.17
else ifeq ($(GRADE),90)
unexport CLK_CORE_PERIOD_NS
unexport CLK_CFG_WINDOW_NS
else
$(error GRADE is 90, 100, compact, lp or sixmacro, not '$(GRADE)')
endif
export GRADE
BUILD ?= build

# Installed kit and flow, by default where the design machine has them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Clocks, and the scan ports that the equivalence proof holds or drops
DESIGN_CLOCKS = clk_core clk_cfg clk_rd scan_clk
SCAN_ENABLE = scan_en
SCAN_OUTPUTS = scan_out

# Libraries
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

RTL_FILES = $(wildcard rtl/*.sv)

# The 90 MHz grade: release 1.0's layout is built from its own source list,
# which keeps the readout units as released, and release 1.1 is that layout
# with the ECO of the RTL in design.json (flow/eco.mk). The 100 MHz grade is
# built from design_100.json alone, the derivative from design.json alone and
# the low-power revision from design_lp.json alone, and the six-macro
# derivative from design_sixmacro.json alone.
BASE_DESIGN = $(if $(filter 100,$(GRADE)),design_100.json,$(if $(filter compact,$(GRADE)),design.json,$(if $(filter lp,$(GRADE)),design_lp.json,$(if $(filter sixmacro,$(GRADE)),design_sixmacro.json,design_1_0.json))))
BASE_RTL = $(shell sed -n 's/^ *"\(rtl\/[^"]*\)",\{0,1\}$$/\1/p' $(BASE_DESIGN))
CLEAN_DIRS = $(BUILD)/views $(BUILD)/synth $(BUILD)/models $(BUILD)/equivalence $(BUILD)/signoff-bench \
    $(BUILD)/signoff-early $(BUILD)/model-test $(BUILD)/flow $(BUILD)/route $(BUILD)/xprop $(BUILD)/scan_shift_final

comma := ,
empty :=
space := $(empty) $(empty)

.DEFAULT_GOAL := help
.PHONY: help views check-views check-views-bad models-test model-test synth counts bench bench-checks early ci reset-xprop reset-xprop-case frame-taken-case fifo-assertions-case signoff clean FORCE

# ---------------------------------------------------------------- Macro views

VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = ss_100C_1v60 ff_n40C_1v95
SLOW_FLOW_VIEWS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ss_100C_1v60_flow.lib)
FAST_FLOW_VIEWS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_ff_n40C_1v95_flow.lib)
VIEW_FILES = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(macro)_$(corner).lib $(VIEWS_DIR)/$(macro)_$(corner)_flow.lib))
KIT_VIEWS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(macro).lef)

# The specification's macro timing: 1.25 times typical at ss, 0.8 at ff
VIEW_SCALE_ss_100C_1v60 = 1.25
VIEW_SCALE_ff_n40C_1v95 = 0.8

CHECK_VIEW = tclsh tests/check_macro_views.tcl

$(VIEW_FILES) &: scripts/macro_views.tcl $(KIT_VIEWS)
	tclsh scripts/macro_views.tcl -out_dir $(VIEWS_DIR)

views: $(VIEW_FILES)

define check_view
	$(CHECK_VIEW) -kit $(SRAM_KIT)/lib/$(1)_TT_1p8V_25C.lib -view $(VIEWS_DIR)/$(1)_$(2).lib -scale $(3)
	$(CHECK_VIEW) -kit $(SRAM_KIT)/lib/$(1)_TT_1p8V_25C.lib -view $(VIEWS_DIR)/$(1)_$(2)_flow.lib -scale $(3) -no_pin_limit

endef

check-views: $(VIEW_FILES)
	$(foreach macro,$(SRAM_MACROS),$(foreach corner,$(VIEW_CORNERS),$(call check_view,$(macro),$(corner),$(VIEW_SCALE_$(corner)))))
	@echo "check-views: PASS"

# Each bad view must be refused with its message
BAD_DIR = $(VIEWS_DIR)/bad
BAD_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
BAD_KIT = $(SRAM_KIT)/lib/$(BAD_MACRO)_TT_1p8V_25C.lib
BAD_VIEW = $(VIEWS_DIR)/$(BAD_MACRO)_ss_100C_1v60

define expect_failure
	@echo "check-views-bad: $(1)"
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then cat $(BAD_DIR)/$(1).log; \
	    echo "check-views-bad: FAIL, $(1) passed"; exit 1; fi
	@cat $(BAD_DIR)/$(1).log
	@grep -q '$(3)' $(BAD_DIR)/$(1).log || { echo "check-views-bad: FAIL, $(1) gave no '$(3)'"; exit 1; }

endef

check-views-bad: $(VIEW_FILES)
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	tclsh scripts/macro_views.tcl -out_dir $(BAD_DIR) -macros $(BAD_MACRO) -scale ss_100C_1v60=1.2
	sed '0,/values("\([0-9.-]*\)/s//values("\1x/' $(BAD_VIEW).lib > $(BAD_DIR)/unparsed_table.lib
	$(call expect_failure,wrong_scale,$(CHECK_VIEW) -kit $(BAD_KIT) -view $(BAD_DIR)/$(BAD_MACRO)_ss_100C_1v60.lib -scale 1.25,off the 1.25 scale)
	$(call expect_failure,missing_file,$(CHECK_VIEW) -kit $(BAD_KIT) -view $(BAD_DIR)/missing.lib -scale 1.25,cannot read)
	$(call expect_failure,unparsed_table,$(CHECK_VIEW) -kit $(BAD_KIT) -view $(BAD_DIR)/unparsed_table.lib -scale 1.25,unparsed table value)
	$(call expect_failure,pin_limit_kept,$(CHECK_VIEW) -kit $(BAD_KIT) -view $(BAD_VIEW).lib -scale 1.25 -no_pin_limit,added {max_transition)
	$(call expect_failure,pin_limit_lost,$(CHECK_VIEW) -kit $(BAD_KIT) -view $(BAD_VIEW)_flow.lib -scale 1.25,missing {max_transition)
	$(call expect_failure,kit_as_view,$(CHECK_VIEW) -kit $(BAD_KIT) -view $(BAD_KIT) -scale 1.25,keeps the kit)
	@echo "check-views-bad: PASS, every bad view was refused"

# ---------------------------------------------------------------- Memory models

MODELS = $(foreach macro,$(SRAM_MACROS),models/$(macro).v)
MODELS_DIR = $(BUILD)/models
VERILATOR = verilator

models-test: $(MODELS) tests/sram_model_tb.sv
	@mkdir -p $(MODELS_DIR)
	@echo "models-test: lint"
	$(foreach model,$(MODELS),$(VERILATOR) --lint-only -Wall $(model) && ) true
	@echo "models-test: four-state simulation"
	$(SIMULATOR) $(MODELS) tests/sram_model_tb.sv --top sram_model_tb
	@echo "models-test: two-state simulation"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(THREADS) --Mdir $(MODELS_DIR)/two_state \
	    --top-module sram_model_tb $(MODELS) tests/sram_model_tb.sv > $(MODELS_DIR)/two_state.log 2>&1 \
	    || { tail -n 30 $(MODELS_DIR)/two_state.log; exit 1; }
	$(MODELS_DIR)/two_state/Vsram_model_tb +two_state

# ---------------------------------------------------------------- Synthesis

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/spadebill_flow.sdc
SYNTH_OUTPUTS = $(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/sources.f

# Rebuild when the tap count changes
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "PFB_TAPS=$(PFB_TAPS)" | cmp -s - $@ || echo "PFB_TAPS=$(PFB_TAPS)" > $@

$(SYNTH_OUTPUTS) &: tools/synth.tcl $(BASE_RTL) $(BASE_DESIGN) $(wildcard $(SYNTH_SDC)) \
    $(SLOW_FLOW_VIEWS) $(SYNTH_DIR)/settings.txt
	@rm -f $(SYNTH_OUTPUTS)
	@echo "synth: log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_RUN) -pfb_taps $(PFB_TAPS) -threads $(THREADS) -out $(SYNTH_DIR) -views $(VIEWS_DIR) \
	    -sdc $(SYNTH_SDC) -design $(BASE_DESIGN) > $(SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	    grep -E '$(SYNTH_LOG_LINES)' $(SYNTH_DIR)/synth.log; exit $$status

synth: $(SYNTH_OUTPUTS)

counts: $(SYNTH_DIR)/counts.txt
	@cat $<

# ---------------------------------------------------------------- Tool commands and equivalence

include tools/tools.mk

# ---------------------------------------------------------------- Layout
# Floorplan, placement, clock tree, routing and the hand-off views

-include flow/flow.mk
-include flow/route.mk
-include flow/eco.mk
-include flow/metal_eco.mk
-include flow/scan_check.mk
-include flow/mask_compare.mk
-include flow/pin_compare.mk
-include flow/handoff.mk
-include flow/readback.mk
-include flow/skew_schedule.mk
-include flow/grade.mk
-include flow/compact.mk
-include flow/lp.mk
-include flow/lp_mend.mk
-include flow/lp_handoff.mk
-include flow/sixmacro_handoff.mk
-include flow/sixmacro.mk
-include flow/power_breakdown.mk
-include tests/unit_proofs.mk
-include tests/unit_proofs_regs.mk
-include tests/sixmacro_proofs.mk
-include tests/lockstep.mk
-include tests/scan_clock.mk
-include flow/crossing_window.mk
-include flow/spare_doc.mk

# ---------------------------------------------------------------- Sign-off

SIGNOFF_CONFIG = $(if $(filter 100,$(GRADE)),signoff/$(TOP)_100.toml,$(if $(filter compact,$(GRADE)),signoff/$(TOP)_compact.toml,$(if $(filter lp,$(GRADE)),signoff/$(TOP)_lp.toml,$(if $(filter sixmacro,$(GRADE)),signoff/$(TOP)_sixmacro.toml,signoff/$(TOP).toml))))

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

# The testbench with coverage and mutants, as continuous integration runs it
bench-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench -j $(THREADS)

# The testbench on release 1.0's own sources, whose readout units no other
# bench run takes
SIGNOFF_CONFIG_1_0 = signoff/$(TOP)_1_0.toml

.PHONY: bench-1.0 bench-1.0-case
bench-1.0:
	signoff run $(SIGNOFF_CONFIG_1_0) --only lock,design,bench --out $(BUILD)/signoff-bench-1_0 -j $(THREADS)

# Show the testbench failing on release 1.0's sources with the abort word
# owed for ever, and passing the same run on them as they stand
bench-1.0-case:
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/release_1_0_abort_case tests/cases/release_1_0_abort_kept.sh

# Constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out $(BUILD)/signoff-early -j $(THREADS)

# ---------------------------------------------------------------- Model

MODEL_DIR = $(BUILD)/model-test

model-test: model/spadebill_model.sv tests/model_selfcheck_tb.sv rtl/spadebill_tables_pkg.sv
	@mkdir -p $(MODEL_DIR)
	@echo "model-test: building the model's self-check"
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(MODEL_DIR) \
	    --top-module model_selfcheck_tb rtl/spadebill_tables_pkg.sv model/spadebill_model.sv \
	    tests/model_selfcheck_tb.sv > $(MODEL_DIR)/build.log 2>&1 || { tail -n 30 $(MODEL_DIR)/build.log; exit 1; }
	$(MODEL_DIR)/Vmodel_selfcheck_tb | tee $(MODEL_DIR)/run.log
	@grep -q '^SELFCHECK PASS' $(MODEL_DIR)/run.log

# ---------------------------------------------------------------- Continuous integration

PLACED_NETLIST = $(LAYOUT_RESULTS)/3_place.v

include ci.mk

ci:
	$(call ci_run,ci,$(CI_PARTS))

# The low-power revision in continuous integration: the locked testbench on
# its sources, synthesis and placement with their checks (ci-lp), the reset
# check of its RTL and placed netlist, the unit proofs against release 1.2,
# the search for the difference that a later reset leaves, and the short
# lock-step run, each with its failing case. The proof targets share one
# results file, so they run one after another.
.PHONY: ci-revision
ci-revision:
	$(call ci_run,ci-revision,$(CI_REVISION_PARTS))

# The 100 MHz grade in continuous integration: its testbench at 10 ns,
# synthesis and placement with their checks, and the early sign-off
.PHONY: ci-100
ci-100:
	$(MAKE) GRADE=100 bench
	$(MAKE) GRADE=100 place-checks place-checks-spares-case check-floorplan pin-compare pin-compare-case
	$(MAKE) GRADE=100 path-classes path-classes-case scan-check-placed
	$(MAKE) GRADE=100 early

# ---------------------------------------------------------------- Housekeeping

help:
	@echo "make views            SRAM timing views and abstracts in $(VIEWS_DIR)"
	@echo "make check-views      hold the views to 1.25 and 0.8 times the kit's tables"
	@echo "make check-views-bad  show the view check refusing bad views"
	@echo "make models-test      SRAM simulation models in four and two states"
	@echo "make synth            synthesis into $(SYNTH_DIR) (PFB_TAPS=$(PFB_TAPS))"
	@echo "make counts           cell count and standard-cell area"
	@echo "make equivalence      prove a netlist equal to the RTL (EQUIVALENCE_NETLIST=...)"
	@echo "make bench            the testbench through sign-off"
	@echo "make bench-checks    the testbench, coverage and mutants through sign-off"
	@echo "make bench-1.0       the testbench on release 1.0's own sources through sign-off"
	@echo "make bench-1.0-case  show the testbench failing on release 1.0's sources with the abort word owed for ever"
	@echo "make model-test       the reference model's self-check"
	@echo "make frame-taken-case  show the frame-taken assertions firing on faulty RTL"
	@echo "make fifo-assertions-case  show the FIFO pointer assertions firing on faulty RTL"
	@echo "make reset-domains     no register samples another reset domain's register between edges"
	@echo "make reset-domains-case  show that check listing the FIFO's old asynchronous pointer resets"
	@echo "make early            constraints and taps of the placed design through sign-off"
	@echo "make ci               every check of continuous integration"
	@echo "make skew-schedule    the skew schedule table in doc/skew_schedule.rst (RUN=name COMMIT=hash)"
	@echo "make skew-schedule-case  show the table's generator refusing bad reports"
	@echo "make signoff          release 1.2: release 1.0 to GDS, both ECOs, their own checks and the whole sign-off"
	@echo "make signoff-1.1      release 1.1 as released: release 1.0, its ECO, its own checks and its sign-off"
	@echo "make signoff-1.0      release 1.0 as released: to GDS, its own checks and its sign-off"
	@echo "make eco              the ECO of release 1.1 on the routed release 1.0, to GDS and the skew report"
	@echo "make metal-eco        the metal-only ECO of release 1.2 on the routed release 1.1, to GDS and the skew report"
	@echo "make scan-check       judge every register of a final netlist against the scan chains"
	@echo "make mask-compare     compare release 1.2's GDS with release 1.1's, layer by layer"
	@echo "make handoff          hand-off views of the routed block in $(BUILD)/handoff"
	@echo "make handoff-check    read the hand-off views back and time the models against the flat block"
	@echo "make handoff-check-case  show the read-back refusing bad views"
	@echo "make timing-figures   worst slack by clock, crossing and interface at ss and ff"
	@echo "make tool-versions    versions of the tools"
	@echo "make signoff-compact  the area-reduced derivative: synthesis and layout on its own outline, its checks and the whole sign-off"
	@echo "make ci-compact       the derivative through placement with its checks and failing cases, and its early sign-off"
	@echo "make handoff-compact  the derivative's hand-off views; make handoff-check-compact reads them back"
	@echo "make crossing-window  hold the clk_core and clk_cfg crossings of the timing figures to the 0.17 ns window"
	@echo "make GRADE=compact TARGET  any other target in the derivative, such as place, band-density or congestion-map"
	@echo "make signoff-lp       the low-power revision: release 4.0's layout with the readout FIFO's mend as an ECO, its checks and the whole sign-off"
	@echo "make GRADE=lp lp-mend  the ECO of the readout FIFO's mend on release 4.0's layout, to GDS"
	@echo "make clean            remove the build folders"

clean:
	rm -rf $(CLEAN_DIRS)

# ---------------------------------------------------------------- Timing figures

# Worst slack of the block, each clock, the clk_core and clk_cfg crossings and
# each interface, in each mode at ss and ff, one corner a session, on the
# parasitics that sign-off extracted
FIGURES_DIR = $(BUILD)/figures
FIGURES_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
FIGURES_RUNS = func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95
FINAL_DEF = $(FINAL_RESULTS)/6_final.def

# One session for each mode and corner; make -j runs them side by side
$(FIGURES_DIR)/%.tsv: FORCE
	@mkdir -p $(FIGURES_DIR)
	@rm -f $@
	@mode=$(word 1,$(subst _, ,$*)); corner=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*); \
	echo "timing-figures: $$mode at $$corner"; \
	FIGURES_MODE=$$mode FIGURES_CORNER=$$corner FIGURES_DEF=$(abspath $(FINAL_DEF)) FIGURES_LEFS="$(ROUTE_DEF_LEFS)" \
	FIGURES_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(foreach macro,$(SRAM_MACROS),$(abspath $(VIEWS_DIR))/$(macro)_$$corner.lib)" \
	FIGURES_SPEF=$(abspath $(FIGURES_SPEF_DIR))/$$corner.spef FIGURES_SDC=$(abspath constraints)/$(TOP)_$$mode.sdc \
	FIGURES_OUT=$(abspath $@) \
	$(ROUTE_VIEWER) -exit -no_init -no_splash -threads 1 scripts/timing_figures.tcl > $(FIGURES_DIR)/$*.log 2>&1 \
	    || { tail -20 $(FIGURES_DIR)/$*.log; exit 1; }
	@grep -q '^timing_figures: wrote' $(FIGURES_DIR)/$*.log
	@grep -E '^(timing_figures|  )' $(FIGURES_DIR)/$*.log

.PHONY: timing-figures
timing-figures: $(foreach run,$(FIGURES_RUNS),$(FIGURES_DIR)/$(run).tsv)
	head -1 $(FIGURES_DIR)/func_ss_100C_1v60.tsv > $(FIGURES_DIR)/timing.tsv
	for run in $(FIGURES_RUNS); do tail -n +2 $(FIGURES_DIR)/$$run.tsv >> $(FIGURES_DIR)/timing.tsv; done
	@echo "timing-figures: $(FIGURES_DIR)/timing.tsv"

# ---------------------------------------------------------------- Scan and reset simulations

# No control output unknown after reset, in four states
# The revision's and the six-macro derivative's RTL is their own source list,
# not the rtl folder
RESET_XPROP_RTL = $(if $(filter lp sixmacro,$(GRADE)),design $(BASE_DESIGN),rtl)

reset-xprop:
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/rtl scripts/reset_xprop_sim.sh $(RESET_XPROP_RTL)
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/placed scripts/reset_xprop_sim.sh netlist $(PLACED_NETLIST)

# Show the reset check failing on RTL that lost a reset
reset-xprop-case:
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/case tests/cases/reset_xprop_bvalid_reset_lost.sh

# Show both frame-taken assertions firing on faulty RTL, and the RTL as it
# stands passing the same run
frame-taken-case:
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/frame_taken_case tests/cases/frame_taken_assertions.sh

# Show both FIFO pointer assertions firing on faulty RTL, and the RTL as it
# stands passing the same run
fifo-assertions-case:
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/fifo_assertions_case tests/cases/fifo_assertions.sh

# No register samples a register that a reset it is not in clears between
# edges, in the RTL of every grade built from the current readout FIFO
RESET_DOMAINS_DESIGNS = design.json design_lp.json design_sixmacro.json

.PHONY: reset-domains reset-domains-case
reset-domains:
	@for design in $(RESET_DOMAINS_DESIGNS); do \
	    scripts/reset_domains.sh $$design $(BUILD)/reset_domains/$${design%.json} || exit 1; \
	done

# Show the check listing the registers that sampled the FIFO's asynchronously
# reset pointers
reset-domains-case:
	WORK=$(BUILD)/reset_domains/case tests/cases/reset_domains_async_pointers.sh

# ---------------------------------------------------------------- Whole build and sign-off

FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v

# The 90 MHz grade is the 100 MHz grade's layout, built at clk_core 10.0 ns
# with its checks, and signed off at 11.111 ns. SIGNOFF_ARGS=--record keeps
# its figures and --release applies the release bars; sign-off takes only one
# of the two a run. Releases 1.1 and 1.2 were ECOs on release 1.0's layout
# that patched in the RTL of their day (flow/eco.mk, flow/metal_eco.mk and
# flow/mask_compare.mk, with flow/eco and flow/metal_eco). Those files stay
# here but no target of the build runs them: they reproduce the releases at
# commit 91c0409, with make signoff-1.1 and make signoff there.
signoff:
	$(MAKE) GRADE=100 signoff-90-grade

# Release 1.0 as released: its layout, its own checks and its sign-off

.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) views check-views synth
	$(MAKE) place-checks check-floorplan
	$(MAKE) gds skew-report eco-start-check
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim.sh $(ROUTE_RESULTS)/6_final.v $(LAYOUT_RESULTS)/scan_chains.txt $(BUILD)/scan_shift_1_0
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/final_1_0 scripts/reset_xprop_sim.sh netlist $(ROUTE_RESULTS)/6_final.v
	signoff run $(SIGNOFF_CONFIG_1_0) -j $(THREADS) $(SIGNOFF_ARGS)
