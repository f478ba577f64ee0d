# Hand-off views of the routed block

# The low-power revision's views are written from the layout in LP_LAYOUT,
# its build folder unless a copy of a final layout is named there. Its final
# layout is the route folder's variant mend, release 4.0's layout with the
# readout FIFO's mend (flow/lp_mend.mk). The six-macro derivative's are
# written in the same way from SIXMACRO_LAYOUT and SIXMACRO_FINAL_VARIANT.
LP_LAYOUT ?= build/grade_lp
LP_FINAL_VARIANT ?= mend
SIXMACRO_LAYOUT ?= build/grade_sixmacro
SIXMACRO_FINAL_VARIANT ?= recover
HANDOFF_BUILD = $(if $(filter lp,$(GRADE)),$(LP_LAYOUT),$(if $(filter sixmacro,$(GRADE)),$(SIXMACRO_LAYOUT),$(BUILD)))
HANDOFF_RESULTS = $(if $(filter lp,$(GRADE)),$(abspath $(LP_LAYOUT))/route/results/sky130hd/spadebill/$(LP_FINAL_VARIANT),$(if $(filter sixmacro,$(GRADE)),$(abspath $(SIXMACRO_LAYOUT))/route/results/sky130hd/spadebill/$(SIXMACRO_FINAL_VARIANT),$(FINAL_RESULTS)))

HANDOFF_DIR = $(abspath $(HANDOFF_BUILD))/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SCRIPTS = $(CURDIR)/flow/handoff
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_TOOL = $(or $(OPENROAD_EXE),openroad)
HANDOFF_TIMER = sta

# Commit and run recorded with each view
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)$(if $(shell git status --porcelain 2>/dev/null),-dirty)
HANDOFF_RUN ?= $(HANDOFF_COMMIT)

# Libraries and extraction rules of each corner
# The SRAMs have typical Liberty alone, so the kit's serves at tt.
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_LIBS_ss_100C_1v60 = $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(foreach macro,$(SRAM_MACROS),$(ROUTE_VIEWS)/$(macro)_ss_100C_1v60.lib)
HANDOFF_LIBS_tt_025C_1v80 = $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)
HANDOFF_LIBS_ff_n40C_1v95 = $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $(foreach macro,$(SRAM_MACROS),$(ROUTE_VIEWS)/$(macro)_ff_n40C_1v95.lib)
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre

# Modes and the corners of their timing models
HANDOFF_MODES = func shift
HANDOFF_MODEL_CORNERS_func = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODEL_CORNERS_shift = ss_100C_1v60 ff_n40C_1v95
HANDOFF_CHECK_PIN = rd_data[0]

HANDOFF_COPIES = $(HANDOFF_DIR)/$(TOP).odb $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_DIR)/$(TOP).gds \
    $(foreach sdc,$(wildcard constraints/*.sdc),$(HANDOFF_DIR)/constraints/$(notdir $(sdc)))
HANDOFF_NETLISTS = $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v
HANDOFF_SPEFS = $(foreach rc,max nom min,$(HANDOFF_DIR)/$(TOP)_$(rc).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS_$(mode)),\
    $(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF_COPIES) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SPEFS) \
    $(HANDOFF_SDCS) $(HANDOFF_MODELS)

# Run a script in the router, or the tool given fourth, with its log kept, show its progress lines, and
# record the commit and run that made the target
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(notdir $@), log in $(HANDOFF_LOGS)/$(1).log"
	@$(2) $(or $(4),$(HANDOFF_TOOL)) -exit -no_init -threads $(THREADS) $(HANDOFF_SCRIPTS)/$(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $@; exit 1; }
	@grep -E '^handoff:|WARNING|ERROR' $(HANDOFF_LOGS)/$(1).log | sed 's/^/  /'
endef

define handoff_record
	@mkdir -p $(HANDOFF_LOGS)/made
	@printf '%s\t%s\n' '$(HANDOFF_COMMIT)' '$(HANDOFF_RUN)' > $(HANDOFF_LOGS)/made/$(subst /,.,$(patsubst $(HANDOFF_DIR)/%,%,$(1)))
endef

.PHONY: handoff handoff-checks handoff-case

handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# The final DEF is written with the final database
$(HANDOFF_RESULTS)/6_final.def: $(HANDOFF_RESULTS)/6_final.odb ;

# Copy the routed database, DEF, GDS and source constraints
define handoff_copy_rule
$(HANDOFF_DIR)/$(TOP).$(1): $(HANDOFF_RESULTS)/6_final.$(1)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_record,$$@)

endef
$(foreach kind,odb def gds,$(eval $(call handoff_copy_rule,$(kind))))

$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@)

# Netlists without and with supplies
$(HANDOFF_NETLISTS) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/netlist.tcl
	$(call handoff_run,netlist,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(TOP)_pg.v,netlist.tcl)
	$(call handoff_record,$(HANDOFF_DIR)/$(TOP).v)
	$(call handoff_record,$(HANDOFF_DIR)/$(TOP)_pg.v)

# Abstract
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/lef.tcl
	$(call handoff_run,lef,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@,lef.tcl)
	$(call handoff_record,$@)

# Parasitics of each extraction corner
# They are extracted in the open tool from the DEF, as sign-off extracts them.
# The router's own extraction of its database gave 10% more capacitance at the
# maximum corner than sign-off's on the same layout.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_SCRIPTS)/spef.tcl
	$(call handoff_run,spef_$*,HANDOFF_DEF=$(HANDOFF_DIR)/$(TOP).def HANDOFF_LEFS="$(ROUTE_DEF_LEFS)" \
	    HANDOFF_RULES=$(call HANDOFF_RULES,$*) HANDOFF_SPEF=$@,spef.tcl,$(ROUTE_VIEWER))
	$(call handoff_record,$@)

# Constraints of each mode, read at ss with the tree built and written back
# without the helper. The port delays then count from a register's clock pin,
# and each is turned into a number against the clock port, maximum delays with
# the clock arrival there at ss and minimum delays with that at ff.
define handoff_sdc_rule
$(HANDOFF_LOGS)/$(TOP)_$(1)_reference.sdc: constraints/$(TOP)_$(1).sdc $(HANDOFF_ODB) $(HANDOFF_DIR)/$(TOP)_max.spef \
    $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_LIBS_ss_100C_1v60)
	$$(call handoff_run,sdc_$(1),HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(HANDOFF_LIBS_ss_100C_1v60)" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_max.spef HANDOFF_MODE_SDC=$(abspath constraints/$(TOP)_$(1).sdc) \
	    HANDOFF_SDC=$$@,sdc.tcl)

$(HANDOFF_LOGS)/$(TOP)_$(1)_latency_%.txt: $(HANDOFF_LOGS)/$(TOP)_$(1)_reference.sdc $(HANDOFF_DIR)/$(TOP).v \
    $(HANDOFF_SPEFS) $(HANDOFF_SCRIPTS)/latency.tcl
	$$(call handoff_run,latency_$(1)_$$*,HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    HANDOFF_CELL=$(TOP) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$$(HANDOFF_RC_$$*).spef \
	    HANDOFF_SDC=$(HANDOFF_LOGS)/$(TOP)_$(1)_reference.sdc HANDOFF_LATENCY=$$@,latency.tcl,$(HANDOFF_TIMER))

$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(HANDOFF_LOGS)/$(TOP)_$(1)_reference.sdc $(HANDOFF_LOGS)/$(TOP)_$(1)_latency_ss_100C_1v60.txt \
    $(HANDOFF_LOGS)/$(TOP)_$(1)_latency_ff_n40C_1v95.txt $(HANDOFF_SCRIPTS)/resolve_sdc.tcl $(HANDOFF_SCRIPTS)/check_sdc.tcl
	tclsh $(HANDOFF_SCRIPTS)/resolve_sdc.tcl $$(wordlist 1,3,$$^) $$@
	@! grep -n 'reference_pin' $$@
	@echo "handoff: loading $$(notdir $$@) in plain static timing"
	@HANDOFF_LIBS="$(HANDOFF_LIBS_ss_100C_1v60)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_CELL=$(TOP) \
	    HANDOFF_SDC=$$@ $(HANDOFF_TIMER) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl \
	    > $(HANDOFF_LOGS)/check_sdc_$(1).log 2>&1; status=$$$$?; sed 's/^/  /' $(HANDOFF_LOGS)/check_sdc_$(1).log; \
	    if [ $$$$status -ne 0 ] || grep -qiE 'warning|error' $(HANDOFF_LOGS)/check_sdc_$(1).log; then \
	        echo "handoff: $$(notdir $$@) refused"; mv $$@ $$@.refused; exit 1; fi
	$$(call handoff_record,$$@)

# The timing models are written from these constraints less set_driving_cell,
# which the model would count into every arc, and less the on-chip variation
# derates, which the chip's timing applies to the model's arcs itself
$(HANDOFF_LOGS)/$(TOP)_$(1)_model.sdc: $(HANDOFF_DIR)/$(TOP)_$(1).sdc
	@mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $$< > $$@
	@! grep -n -e 'set_driving_cell' -e 'set_timing_derate' $$@
	$$(call handoff_record,$$@)

endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Timing model of one mode at one corner, each in a session with that corner
# alone, or the fast models get the slow clock-to-output delays. The open tool
# writes them from the DEF: the router's models were up to 87 ps pessimistic in
# hold at some AXI inputs against flat timing at ss, and took part of the
# derates into the input checks.
define handoff_model_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_LOGS)/$(TOP)_$(1)_model.sdc $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_RC_$(2)).spef \
    $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_SCRIPTS)/model.tcl $(HANDOFF_LIBS_$(2))
	$$(call handoff_run,model_$(1)_$(2),HANDOFF_DEF=$(HANDOFF_DIR)/$(TOP).def HANDOFF_LEFS="$(ROUTE_DEF_LEFS)" \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_RC_$(2)).spef HANDOFF_SDC=$(HANDOFF_LOGS)/$(TOP)_$(1)_model.sdc \
	    HANDOFF_LIBRARY=$(TOP)_$(1)_$(2) HANDOFF_CELL=$(TOP) HANDOFF_MODEL=$$@,model.tcl,$(ROUTE_VIEWER))
	$$(call handoff_record,$$@)

endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS_$(mode)),\
    $(eval $(call handoff_model_rule,$(mode),$(corner)))))

# Arcs of the models, and clock-to-output shorter at each faster corner
handoff-checks: $(HANDOFF_MODELS)
	$(foreach mode,$(HANDOFF_MODES),tclsh $(HANDOFF_SCRIPTS)/check_models.tcl '$(HANDOFF_CHECK_PIN)' \
	    $(foreach corner,$(HANDOFF_MODEL_CORNERS_$(mode)),$(corner)=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib) \
	    > $(HANDOFF_LOGS)/check_models_$(mode).log; status=$$?; cat $(HANDOFF_LOGS)/check_models_$(mode).log; \
	    [ $$status -eq 0 ] && ) true

# Manifest of every file, remade on every call since the commit can change
$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	@$(MAKE) --no-print-directory handoff-checks
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --commit '$(HANDOFF_COMMIT)' --run '$(HANDOFF_RUN)'

# Show the checks refusing bad inputs: the source constraints, which call the
# helper, a slow model given as the fast one, and constraints under which a
# port other than the resets reaches a reset synchronizer
HANDOFF_CASES = $(HANDOFF_LOGS)/cases

handoff-case: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func_ss_100C_1v60.lib $(HANDOFF_LOGS)/$(TOP)_func_model.sdc \
    $(HANDOFF_DIR)/$(TOP)_max.spef $(HANDOFF_DIR)/$(TOP).def
	@mkdir -p $(HANDOFF_CASES)
	@echo "handoff-case: the source constraints must be refused"
	@HANDOFF_LIBS="$(HANDOFF_LIBS_ss_100C_1v60)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_CELL=$(TOP) \
	    HANDOFF_SDC=$(abspath constraints/$(TOP)_func.sdc) $(HANDOFF_TIMER) -no_init -no_splash -exit \
	    $(HANDOFF_SCRIPTS)/check_sdc.tcl > $(HANDOFF_CASES)/source_sdc.log 2>&1; \
	    status=$$?; cat $(HANDOFF_CASES)/source_sdc.log; \
	    [ $$status -eq 1 ] && grep -q 'FAIL line .*source /opt/signoff/sdc.tcl' $(HANDOFF_CASES)/source_sdc.log
	@echo "handoff-case: the slow model given as the fast one must be refused"
	@tclsh $(HANDOFF_SCRIPTS)/check_models.tcl '$(HANDOFF_CHECK_PIN)' \
	    ss_100C_1v60=$(HANDOFF_DIR)/$(TOP)_func_ss_100C_1v60.lib ff_n40C_1v95=$(HANDOFF_DIR)/$(TOP)_func_ss_100C_1v60.lib \
	    > $(HANDOFF_CASES)/slow_as_fast.log 2>&1; status=$$?; cat $(HANDOFF_CASES)/slow_as_fast.log; \
	    [ $$status -eq 1 ] && grep -q 'not clearly under' $(HANDOFF_CASES)/slow_as_fast.log
	@echo "handoff-case: a model from constraints that leave rst_core_n unbounded must be refused, since"
	@echo "handoff-case: rst_core_n then reaches registers of rst_rd_n that are written without clock latency"
	@sed '/^ *\[get_ports {rst_core_n}\]\\$$/d' $(HANDOFF_LOGS)/$(TOP)_func_model.sdc > $(HANDOFF_CASES)/rst_core_n_unbounded.sdc
	@! grep -n 'rst_core_n' $(HANDOFF_CASES)/rst_core_n_unbounded.sdc
	@HANDOFF_DEF=$(HANDOFF_DIR)/$(TOP).def HANDOFF_LEFS="$(ROUTE_DEF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_ss_100C_1v60)" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_max.spef HANDOFF_SDC=$(HANDOFF_CASES)/rst_core_n_unbounded.sdc \
	    HANDOFF_LIBRARY=$(TOP)_func_ss_100C_1v60 HANDOFF_CELL=$(TOP) HANDOFF_MODEL=$(HANDOFF_CASES)/rst_core_n_unbounded.lib \
	    $(ROUTE_VIEWER) -exit -no_init -threads $(THREADS) $(HANDOFF_SCRIPTS)/model.tcl > $(HANDOFF_CASES)/rst_core_n_unbounded.log 2>&1; \
	    status=$$?; grep '^handoff:' $(HANDOFF_CASES)/rst_core_n_unbounded.log; \
	    [ $$status -eq 1 ] && grep -q '^handoff: ERROR, rst_core_n to .* passes a register of the reset pins' \
	    $(HANDOFF_CASES)/rst_core_n_unbounded.log && [ ! -e $(HANDOFF_CASES)/rst_core_n_unbounded.lib ]
	@echo "handoff-case: PASS, every bad input was refused"
