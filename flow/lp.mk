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
# folder of its own, and its split by unit and class. LP_POWER_LAYOUT names
# the route folder's variant: mend, the final layout, or another layout of
# the revision's route folder.
LP_POWER_LAYOUT ?= mend
LP_POWER_DIR = build/grade_lp/signoff-power$(if $(filter-out mend,$(LP_POWER_LAYOUT)),-$(LP_POWER_LAYOUT))

.PHONY: power-lp power-breakdown-lp
power-lp:
	signoff run signoff/$(TOP)_lp.toml -D layout=$(LP_POWER_LAYOUT) --only power --out $(LP_POWER_DIR) -j $(THREADS)

power-breakdown-lp:
	$(MAKE) GRADE=lp power-breakdown POWER_SIGNOFF_DIR=$(LP_POWER_DIR) POWER_LIMITS=signoff/$(TOP)_lp.limits.toml

# Scan check of the final netlist, with the revision's exceptions, and its
# failing cases. The final layout is release 4.0's with the readout FIFO's
# mend (flow/lp_mend.mk): its spare cells are the release's, and its chains
# the release's as the ECO edited them.
LP_ROUTED = build/grade_lp/route/results/sky130hd/spadebill/mend
LP_PLACED = build/grade_lp/flow/results/sky130hd/spadebill/base

.PHONY: scan-check-lp
scan-check-lp:
	$(MAKE) GRADE=lp scan-check scan-check-case SCAN_CHECK_NETLIST=$(LP_ROUTED)/6_final.v \
	    SCAN_CHECK_SPARES=$(LP40_PLACED)/spare_cells.tsv SCAN_CHECK_CHAINS=$(MEND_CHAINS) \
	    SCAN_CHECK_EXCEPTIONS=flow/scan_exceptions_lp.tsv

# Power recovery on the routed layout
# Cells on paths with slack are downsized on the final database, the nets at
# the resized cells are routed again, and the result is the variant "recover"
# of the route folder. Release 4.0's layout, which the revision's final
# layout starts from (flow/lp_mend.mk), is such a variant. The stage times the block
# on parasitics extracted from the routed DEF, one corner a session, and
# stops if setup at ss falls under RECOVER_SETUP_FLOOR_NS or any hold misses.
# Only cells with more than RECOVER_SLACK_ABOVE_NS of setup slack beyond the
# margin are tried, and no batch may take a hold under RECOVER_HOLD_FLOOR_NS
# or a slew over RECOVER_SLEW_LIMIT_NS, under the constraints' limit, which
# leaves room for the rerouted wires.
RECOVER_RESULTS = $(ROUTE_WORK)/results/sky130hd/spadebill/recover
RECOVER_REPORTS = $(ROUTE_WORK)/reports/sky130hd/spadebill/recover
RECOVER_WORK = $(abspath $(or $(BUILD),build))/recover
RECOVER_SETUP_MARGIN_NS = 0.40
RECOVER_SETUP_FLOOR_NS = 0.30
RECOVER_HOLD_FLOOR_NS = 0.03
RECOVER_SLACK_ABOVE_NS = 0.30
RECOVER_SLEW_LIMIT_NS = 1.2
RECOVER_SDC_SLEW_NS = $(shell awk '/^set_max_transition/ {print $$2}' $(ROUTE_SDC))
ifeq ($(GRADE),lp)
FINAL_RESULTS = $(MEND_RESULTS)
endif

# Extract the routed DEF at one corner
$(RECOVER_WORK)/route_%.spef: $(ROUTE_RESULTS)/6_final.odb flow/hooks_route/extract_corner.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(ROUTE_RESULTS)/6_final.def EXTRACT_LEFS="$(ROUTE_DEF_LEFS)" EXTRACT_RULES=$(SKEW_RULES_$*) \
	    EXTRACT_SPEF=$@ $(ROUTE_VIEWER) -exit -no_init -threads $(THREADS) flow/hooks_route/extract_corner.tcl \
	    > $(@:.spef=.log) 2>&1 || { tail -20 $(@:.spef=.log); exit 1; }
	@grep '^extract_corner:' $(@:.spef=.log)

$(RECOVER_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/6_final.odb flow/hooks_route/power_recovery.tcl \
    $(ROUTE_HOOKS)/pre_global_route.tcl $(RECOVER_WORK)/route_ss.spef $(RECOVER_WORK)/route_ff.spef
	@mkdir -p $(RECOVER_RESULTS) $(RECOVER_REPORTS) $(RECOVER_WORK)
	@rm -f $@
	@echo "power-recovery: downsizing on the routed layout, log in $(RECOVER_WORK)/power_recovery.log"
	@RECOVER_THREADS=$(THREADS) RECOVER_START_DB=$(ROUTE_RESULTS)/6_final.odb RECOVER_OUT_DB=$@ \
	    RECOVER_OUT_DIR=$(RECOVER_REPORTS) RECOVER_TABLE=$(RECOVER_REPORTS)/power_recovery.tsv \
	    RECOVER_LIBS="$(SKEW_LIBS_ss)" RECOVER_FAST_LIBS="$(SKEW_LIBS_ff)" RECOVER_SDC=$(ROUTE_SDC) \
	    RECOVER_SPEF_SLOW=$(RECOVER_WORK)/route_ss.spef RECOVER_SPEF_FAST=$(RECOVER_WORK)/route_ff.spef \
	    RECOVER_SETUP_MARGIN_NS=$(RECOVER_SETUP_MARGIN_NS) RECOVER_SETUP_FLOOR_NS=$(RECOVER_SETUP_FLOOR_NS) \
	    RECOVER_HOLD_FLOOR_NS=$(RECOVER_HOLD_FLOOR_NS) RECOVER_SLACK_ABOVE_NS=$(RECOVER_SLACK_ABOVE_NS) \
	    RECOVER_SLEW_LIMIT_NS=$(RECOVER_SLEW_LIMIT_NS) RECOVER_SDC_SLEW_NS=$(RECOVER_SDC_SLEW_NS) \
	    RECOVER_FILL_CELLS="$(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))" \
	    ROUTE_HOOKS=$(ROUTE_HOOKS) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/hooks_route/power_recovery.tcl \
	    > $(RECOVER_WORK)/power_recovery.log 2>&1 || { tail -40 $(RECOVER_WORK)/power_recovery.log; exit 1; }
	@grep '^power_recovery:' $(RECOVER_WORK)/power_recovery.log
	cp $(ROUTE_RESULTS)/6_final.sdc $(RECOVER_RESULTS)/5_route.sdc

# Metal fill, final database, DEF, netlist and parasitics, and the GDS
$(RECOVER_RESULTS)/6_final.odb: $(RECOVER_RESULTS)/5_route.odb $(ROUTE_HOOKS)/post_final_report.tcl
	$(call route_step,recover_final,FLOW_VARIANT=recover do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@cat $(RECOVER_REPORTS)/6_final_summary.rpt

$(RECOVER_RESULTS)/6_final.gds: $(RECOVER_RESULTS)/6_final.odb $(ROUTE_LAYER_MAP)
	$(call route_step,recover_gds,FLOW_VARIANT=recover do-gds)
	@grep -E 'ERROR|All LEF cells|No orphan' $(ROUTE_WORK)/recover_gds.log

.PHONY: power-recovery recover-skew-report
power-recovery: $(RECOVER_RESULTS)/6_final.gds

recover-skew-report: $(RECOVER_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory skew-report SKEW_DEF=$(RECOVER_RESULTS)/6_final.def SKEW_OUT=$(RECOVER_REPORTS)/skew_6_final

# The revision from the RTL to GDS, its own checks and the whole sign-off.
# Release 4.0's layout is built at its commit, its final DEF checked against
# the release's sum, and the readout FIFO's mend brought into it by the ECO
# round (flow/lp_mend.mk). The skew report is judged on the final layout.
# SIGNOFF_ARGS=--record keeps its figures and --release applies the release
# bars.
.PHONY: signoff-lp signoff-lp-grade
signoff-lp:
	$(MAKE) GRADE=lp signoff-lp-grade

signoff-lp-grade:
	@[ "$(GRADE)" = lp ] || { echo "signoff-lp-grade: run it as make signoff-lp"; exit 1; }
	$(MAKE) views check-views synth
	$(MAKE) lp-mend-start-check lp-mend-start-check-case
	$(MAKE) lp-mend lp-mend-skew-report lp-mend-frozen-check lp-mend-frozen-check-case lp-mend-scan-case
	$(MAKE) pin-compare PIN_COMPARE_DEF=$(MEND_RESULTS)/6_final.def
	$(MAKE) scan-check-lp
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim.sh $(MEND_RESULTS)/6_final.v $(MEND_CHAINS) $(BUILD)/scan_shift_final
	SIMULATOR="$(SIMULATOR)" WORK=$(BUILD)/xprop/final scripts/reset_xprop_sim.sh netlist $(MEND_RESULTS)/6_final.v
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) timing-figures
	$(MAKE) crossing-window
