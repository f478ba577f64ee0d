# Six-macro derivative hand-off

# Final layout and documents
# SIXMACRO_LAYOUT (flow/handoff.mk) names the folder that holds the
# derivative's route and flow folders, build/grade_sixmacro unless a copy of a
# layout is named, and SIXMACRO_FINAL_VARIANT the route folder's variant that
# holds the final layout and its skew reports. SIXMACRO_DOC_DIR takes the
# generated documents elsewhere than doc/, for a trial on such a copy.
SIXMACRO_DOC_DIR ?= doc
SIXMACRO_FINAL = $(abspath $(SIXMACRO_LAYOUT))/route/results/sky130hd/spadebill/$(SIXMACRO_FINAL_VARIANT)
SIXMACRO_FINAL_REPORTS = $(abspath $(SIXMACRO_LAYOUT))/route/reports/sky130hd/spadebill/$(SIXMACRO_FINAL_VARIANT)
SIXMACRO_LAYOUT_PLACED = $(abspath $(SIXMACRO_LAYOUT))/flow/results/sky130hd/spadebill/base
SIXMACRO_LAYOUT_LOGS = $(abspath $(SIXMACRO_LAYOUT))/flow/logs/sky130hd/spadebill/base

# Work folders of the abstract's pin order and the spare cases
ifeq ($(GRADE),sixmacro)
PIN_COMPARE_WORK = $(abspath $(SIXMACRO_LAYOUT))/pin_compare
SPARE_DOC_WORK = $(abspath $(SIXMACRO_LAYOUT))/spare_doc
endif

# The targets here read the final layout and never build it. Each first
# checks that the layout is there and that make holds it up to date: an older
# final database would otherwise start power recovery, or the route before it,
# in the layout folder.
SIXMACRO_FINAL_FILES = $(addprefix $(SIXMACRO_FINAL)/6_final.,odb def gds)

define sixmacro_final_check
	@for file in $(SIXMACRO_FINAL_FILES); do test -s $$file \
	    || { echo "$@: no $$file, build the final layout first (make GRADE=sixmacro power-recovery)"; exit 1; }; done
	@$(MAKE) --no-print-directory -q GRADE=sixmacro $(SIXMACRO_FINAL_FILES) \
	    || { echo "$@: the final layout in $(SIXMACRO_FINAL) is older than what builds it;" \
	        "build it again, or name a copy of it in SIXMACRO_LAYOUT"; exit 1; }
endef

# Hand-off views, their read-back and the failing cases
# The derivative's die is its own, so the abstract's pins are held to release
# 1.2's table by side, layer and order along each side, as the area-reduced
# derivative's are, and not by place.
.PHONY: handoff-sixmacro handoff-case-sixmacro handoff-check-sixmacro handoff-check-case-sixmacro
handoff-sixmacro handoff-case-sixmacro:
	$(sixmacro_final_check)
	$(MAKE) GRADE=sixmacro $(patsubst %-sixmacro,%,$@)

handoff-check-case-sixmacro:
	$(MAKE) GRADE=sixmacro handoff-check-case

handoff-check-sixmacro:
	$(MAKE) GRADE=sixmacro handoff-check pin-order-lef pin-order-lef-case

# Skew schedule table of the final layout
# The reports are not rebuilt here: run the skew report on the final layout
# first (make GRADE=sixmacro recover-skew-report after power recovery).
SIXMACRO_SKEW_SS = $(SIXMACRO_FINAL_REPORTS)/skew_6_final_ss.rpt
SIXMACRO_SKEW_FF = $(SIXMACRO_FINAL_REPORTS)/skew_6_final_ff.rpt
SIXMACRO_SKEW_CASES = $(abspath $(SIXMACRO_LAYOUT))/skew_schedule/cases
SIXMACRO_SKEW_TABLE = scripts/skew_schedule_table.py --grade sixmacro

.PHONY: skew-schedule-sixmacro skew-schedule-sixmacro-case
skew-schedule-sixmacro:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "skew-schedule-sixmacro: give RUN=name and COMMIT=hash"; exit 1; }
	@mkdir -p $(SIXMACRO_DOC_DIR)
	$(SIXMACRO_SKEW_TABLE) --ss $(SIXMACRO_SKEW_SS) --ff $(SIXMACRO_SKEW_FF) --run $(RUN) --commit $(COMMIT) \
	    --output $(SIXMACRO_DOC_DIR)/skew_schedule_sixmacro.rst

# Show the generator refusing the derivative's reports without their classes
# of gated flip-flops, with the memory words missing or spoilt, with a group
# of a macro that the derivative lacks, and read as reports of the low-power
# revision or of the 90 MHz grade
skew-schedule-sixmacro-case:
	@rm -rf $(SIXMACRO_SKEW_CASES) && mkdir -p $(SIXMACRO_SKEW_CASES)
	@set -e; work=$(SIXMACRO_SKEW_CASES); \
	    echo "skew-schedule-sixmacro-case: the reports as built must give a table"; \
	    $(SIXMACRO_SKEW_TABLE) --ss $(SIXMACRO_SKEW_SS) --ff $(SIXMACRO_SKEW_FF) --run case --commit case \
	        --output $$work/good.rst > $$work/good.log 2>&1 \
	        || { cat $$work/good.log; echo "skew-schedule-sixmacro-case: FAIL, the reports were refused"; exit 1; }; \
	    sed '/^Classes of gated/,/^gated /d' $(SIXMACRO_SKEW_FF) > $$work/no_classes_ff.rpt; \
	    grep -v '^memory_words ' $(SIXMACRO_SKEW_SS) > $$work/missing_class_ss.rpt; \
	    sed 's/^\(memory_words  *[0-9][0-9]*  *\)\([-0-9.]*\)/\1x\2/' $(SIXMACRO_SKEW_SS) > $$work/spoilt_class_ss.rpt; \
	    sed '/^F2w /{p;s/^F2w/F3w/;}' $(SIXMACRO_SKEW_FF) > $$work/macro_group_ff.rpt; \
	    for pair in no_classes_ff:$(SIXMACRO_SKEW_FF) missing_class_ss:$(SIXMACRO_SKEW_SS) \
	        spoilt_class_ss:$(SIXMACRO_SKEW_SS) macro_group_ff:$(SIXMACRO_SKEW_FF); do \
	        ! cmp -s $$work/$${pair%%:*}.rpt $${pair#*:} \
	            || { echo "skew-schedule-sixmacro-case: FAIL, $${pair%%:*} is unchanged"; exit 1; }; done; \
	    run() { name=$$1; expect=$$2; shift 2; \
	        if "$$@" --run case --commit case --output $$work/$$name.rst > $$work/$$name.log 2>&1; then \
	            echo "skew-schedule-sixmacro-case: FAIL, the $$name case gave a table"; exit 1; fi; \
	        grep -qF "$$expect" $$work/$$name.log \
	            || { cat $$work/$$name.log; echo "skew-schedule-sixmacro-case: FAIL, $$name was refused otherwise"; exit 1; }; \
	        test ! -e $$work/$$name.rst || { echo "skew-schedule-sixmacro-case: FAIL, $$name left a table"; exit 1; }; \
	        echo "skew-schedule-sixmacro-case: $$name refused: $$(grep -m1 ERROR $$work/$$name.log)"; }; \
	    run no_classes 'no classes of gated flip-flops' \
	        $(SIXMACRO_SKEW_TABLE) --ss $(SIXMACRO_SKEW_SS) --ff $$work/no_classes_ff.rpt; \
	    run missing_class 'class memory_words is missing' \
	        $(SIXMACRO_SKEW_TABLE) --ss $$work/missing_class_ss.rpt --ff $(SIXMACRO_SKEW_FF); \
	    run spoilt_class "cannot parse 'memory_words" \
	        $(SIXMACRO_SKEW_TABLE) --ss $$work/spoilt_class_ss.rpt --ff $(SIXMACRO_SKEW_FF); \
	    run macro_group 'group F3w is not in the schedule' \
	        $(SIXMACRO_SKEW_TABLE) --ss $(SIXMACRO_SKEW_SS) --ff $$work/macro_group_ff.rpt; \
	    run as_low_power "class memory_words is not one of the revision's" \
	        scripts/skew_schedule_table.py --grade lp --ss $(SIXMACRO_SKEW_SS) --ff $(SIXMACRO_SKEW_FF); \
	    run as_90_mhz "cannot parse 'Classes of gated" \
	        scripts/skew_schedule_table.py --ss $(SIXMACRO_SKEW_SS) --ff $(SIXMACRO_SKEW_FF)
	@echo "skew-schedule-sixmacro-case: PASS, every bad report was refused"

# Spare cell document
# The derivative fixes its spares where the list puts them, as the low-power
# revision does, so a spare that moved fails.
ifeq ($(GRADE),sixmacro)
SPARE_DOC_LIST = $(SIXMACRO_LAYOUT_PLACED)/spare_cells.tsv
SPARE_DOC_TILES = $(SIXMACRO_LAYOUT_PLACED)/spare_cells_tiles.tsv
SPARE_DOC_LOG = $(SIXMACRO_LAYOUT_LOGS)/3_5_place_dp.log
SPARE_DOC_DEF = $(SIXMACRO_FINAL)/6_final.def
SPARE_DOC_OUT = $(SIXMACRO_DOC_DIR)/spare_cells_sixmacro.rst
endif
SPARE_DOC_TITLE_sixmacro = Spadebill-SPEC spare cells, six-macro derivative
SPARE_DOC_DESIGN_sixmacro = spadebill_sixmacro
SPARE_DOC_GRADE_sixmacro = the six-macro derivative
SPARE_DOC_HOOK_sixmacro = flow/hooks/post_detail_place_lp.tcl

.PHONY: spare-doc-sixmacro spare-doc-sixmacro-grade spare-doc-case-sixmacro
spare-doc-sixmacro:
	$(MAKE) --no-print-directory GRADE=sixmacro spare-doc-sixmacro-grade

spare-doc-sixmacro-grade:
	@[ "$(GRADE)" = sixmacro ] || { echo "spare-doc-sixmacro-grade: run it as make spare-doc-sixmacro"; exit 1; }
	@[ -n "$(RUN)" ] && [ -n "$(FINAL_RUN)" ] \
	    || { echo "spare-doc-sixmacro: give RUN=placement run and FINAL_RUN=run of the final layout"; exit 1; }
	@mkdir -p $(dir $(SPARE_DOC_OUT))
	python3 scripts/spare_list.py $(SPARE_DOC_ARGS) --run $(RUN) --final-def $(SPARE_DOC_DEF) --final-run $(FINAL_RUN) \
	    --make-target spare-doc-sixmacro --output $(SPARE_DOC_OUT)

# Show the generator refusing bad lists, logs and layouts made from the
# derivative's own list
spare-doc-case-sixmacro:
	$(MAKE) --no-print-directory GRADE=sixmacro spare-doc-case-grade

# Layout picture
# The small picture is 800 pixels wide and carries the generator, the run and
# the final DEF's MD5 sum in its text.
SIXMACRO_PICTURE_WORK = $(abspath $(SIXMACRO_LAYOUT))/picture

.PHONY: sixmacro-picture sixmacro-picture-grade
sixmacro-picture:
	$(sixmacro_final_check)
	$(MAKE) --no-print-directory GRADE=sixmacro sixmacro-picture-grade

sixmacro-picture-grade: $(SIXMACRO_FINAL)/6_final.def
	@[ "$(GRADE)" = sixmacro ] || { echo "sixmacro-picture-grade: run it as make sixmacro-picture"; exit 1; }
	@mkdir -p $(SIXMACRO_PICTURE_WORK) $(SIXMACRO_DOC_DIR)
	@echo "sixmacro-picture: drawing $<, log in $(SIXMACRO_PICTURE_WORK)/picture.log"
	@sum=$$(md5sum < $< | cut -d' ' -f1); \
	    LAYOUT_LEFS="$(ROUTE_DEF_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$(SIXMACRO_PICTURE_WORK)/route.png \
	    LAYOUT_NOTE="Routed layout of spadebill_sixmacro$(if $(RUN), in run $(RUN)), final DEF MD5 $$sum" \
	    LAYOUT_NOTE_BY="flow/picture.tcl (make sixmacro-picture)" QT_QPA_PLATFORM=offscreen \
	    $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(SIXMACRO_PICTURE_WORK)/picture.log 2>&1 || { tail -20 $(SIXMACRO_PICTURE_WORK)/picture.log; exit 1; }
	@grep '^picture:' $(SIXMACRO_PICTURE_WORK)/picture.log
	cp $(SIXMACRO_PICTURE_WORK)/route_small.png $(SIXMACRO_DOC_DIR)/layout_sixmacro.png

# Pin spans of the final layout by edge and port group, for the integration
# notes. The generator's refusal of an unplaced DEF is shown by
# pin-groups-case in the area-reduced derivative.
.PHONY: pin-groups-sixmacro
pin-groups-sixmacro:
	$(sixmacro_final_check)
	@[ -n "$(RUN)" ] || { echo "pin-groups-sixmacro: give RUN=name"; exit 1; }
	@mkdir -p $(SIXMACRO_DOC_DIR)
	python3 scripts/pin_groups.py --def $(SIXMACRO_FINAL)/6_final.def \
	    --title "Spadebill-SPEC pins, six-macro derivative" --source "the final DEF of run $(RUN)" \
	    --output $(SIXMACRO_DOC_DIR)/pins_sixmacro.rst
