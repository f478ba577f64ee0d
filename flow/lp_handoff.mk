# Low-power revision hand-off

# Final layout and documents
# LP_LAYOUT (flow/handoff.mk) names the folder that holds the revision's
# route folder, build/grade_lp unless a copy of a final layout is named, and
# LP_FINAL_VARIANT the route folder's variant that holds the final layout and
# its skew reports. The placement, with its spare cells, is release 4.0's,
# in the release's own build (flow/lp_mend.mk). LP_DOC_DIR takes the
# generated documents elsewhere than doc/, for a trial on such a copy.
LP_DOC_DIR ?= doc
LP_FINAL = $(abspath $(LP_LAYOUT))/route/results/sky130hd/spadebill/$(LP_FINAL_VARIANT)
LP_FINAL_REPORTS = $(abspath $(LP_LAYOUT))/route/reports/sky130hd/spadebill/$(LP_FINAL_VARIANT)
LP_PLACED_RESULTS = $(LP40_PLACED)
LP_PLACED_LOGS = $(LP40_BUILD)/flow/logs/sky130hd/spadebill/base

# Work folders of the abstract's comparison and the spare cases
ifeq ($(GRADE),lp)
PIN_COMPARE_WORK = $(abspath $(LP_LAYOUT))/pin_compare
SPARE_DOC_WORK = $(abspath $(LP_LAYOUT))/spare_doc
endif

# Hand-off views, their read-back and the failing cases
# The abstract must be release 1.2's: every pin of release 1.2's table at its
# place, on its layer and with its shapes, and the size of release 1.2's die.
.PHONY: handoff-lp handoff-case-lp handoff-check-lp handoff-check-case-lp
handoff-lp handoff-case-lp handoff-check-case-lp:
	$(MAKE) GRADE=lp $(patsubst %-lp,%,$@)

handoff-check-lp:
	$(MAKE) GRADE=lp handoff-check pin-compare-lef pin-compare-lef-case

# Skew schedule table of the final layout
# The reports are not rebuilt here: run the skew report on the final layout
# first (make GRADE=lp lp-mend-skew-report).
LP_SKEW_SS = $(LP_FINAL_REPORTS)/skew_6_final_ss.rpt
LP_SKEW_FF = $(LP_FINAL_REPORTS)/skew_6_final_ff.rpt
LP_SKEW_CASES = $(abspath $(LP_LAYOUT))/skew_schedule/cases
LP_SKEW_TABLE = scripts/skew_schedule_table.py --grade lp

.PHONY: skew-schedule-lp skew-schedule-lp-case
skew-schedule-lp:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "skew-schedule-lp: give RUN=name and COMMIT=hash"; exit 1; }
	@mkdir -p $(LP_DOC_DIR)
	$(LP_SKEW_TABLE) --ss $(LP_SKEW_SS) --ff $(LP_SKEW_FF) --run $(RUN) --commit $(COMMIT) \
	    --output $(LP_DOC_DIR)/skew_schedule_lp.rst

# Show the generator refusing the revision's reports without their classes of
# gated flip-flops, with a class missing or spoilt, and refusing them as
# reports of another grade, which has no such classes
skew-schedule-lp-case:
	@rm -rf $(LP_SKEW_CASES) && mkdir -p $(LP_SKEW_CASES)
	@set -e; work=$(LP_SKEW_CASES); \
	    echo "skew-schedule-lp-case: the reports as built must give a table"; \
	    $(LP_SKEW_TABLE) --ss $(LP_SKEW_SS) --ff $(LP_SKEW_FF) --run case --commit case --output $$work/good.rst \
	        > $$work/good.log 2>&1 || { cat $$work/good.log; echo "skew-schedule-lp-case: FAIL, the reports were refused"; exit 1; }; \
	    sed '/^Classes of gated/,/^gated /d' $(LP_SKEW_FF) > $$work/no_classes_ff.rpt; \
	    grep -v '^read_words ' $(LP_SKEW_SS) > $$work/missing_class_ss.rpt; \
	    sed 's/^\(words  *[0-9][0-9]*  *\)\([-0-9.]*\)/\1x\2/' $(LP_SKEW_SS) > $$work/spoilt_class_ss.rpt; \
	    for pair in no_classes_ff:$(LP_SKEW_FF) missing_class_ss:$(LP_SKEW_SS) spoilt_class_ss:$(LP_SKEW_SS); do \
	        ! cmp -s $$work/$${pair%%:*}.rpt $${pair#*:} \
	            || { echo "skew-schedule-lp-case: FAIL, $${pair%%:*} is unchanged"; exit 1; }; done; \
	    run() { name=$$1; expect=$$2; shift 2; \
	        if "$$@" --run case --commit case --output $$work/$$name.rst > $$work/$$name.log 2>&1; then \
	            echo "skew-schedule-lp-case: FAIL, the $$name case gave a table"; exit 1; fi; \
	        grep -qF "$$expect" $$work/$$name.log \
	            || { cat $$work/$$name.log; echo "skew-schedule-lp-case: FAIL, $$name was refused otherwise"; exit 1; }; \
	        test ! -e $$work/$$name.rst || { echo "skew-schedule-lp-case: FAIL, $$name left a table"; exit 1; }; \
	        echo "skew-schedule-lp-case: $$name refused: $$(grep -m1 ERROR $$work/$$name.log)"; }; \
	    run no_classes 'no classes of gated flip-flops' $(LP_SKEW_TABLE) --ss $(LP_SKEW_SS) --ff $$work/no_classes_ff.rpt; \
	    run missing_class 'class read_words is missing' $(LP_SKEW_TABLE) --ss $$work/missing_class_ss.rpt --ff $(LP_SKEW_FF); \
	    run spoilt_class "cannot parse 'words" $(LP_SKEW_TABLE) --ss $$work/spoilt_class_ss.rpt --ff $(LP_SKEW_FF); \
	    run other_grade "cannot parse 'Classes of gated" scripts/skew_schedule_table.py --ss $(LP_SKEW_SS) --ff $(LP_SKEW_FF)
	@echo "skew-schedule-lp-case: PASS, every bad report was refused"

# Spare cell document
# The revision fixes its spares where the list puts them, as the derivative
# does, so a spare that moved fails.
ifeq ($(GRADE),lp)
SPARE_DOC_LIST = $(LP_PLACED_RESULTS)/spare_cells.tsv
SPARE_DOC_TILES = $(LP_PLACED_RESULTS)/spare_cells_tiles.tsv
SPARE_DOC_LOG = $(LP_PLACED_LOGS)/3_5_place_dp.log
SPARE_DOC_DEF = $(LP_FINAL)/6_final.def
SPARE_DOC_OUT = $(LP_DOC_DIR)/spare_cells_lp.rst
endif
SPARE_DOC_TITLE_lp = Spadebill-SPEC spare cells, low-power revision
SPARE_DOC_DESIGN_lp = spadebill_lp
SPARE_DOC_GRADE_lp = the low-power revision
SPARE_DOC_HOOK_lp = flow/hooks/post_detail_place_lp.tcl

.PHONY: spare-doc-lp spare-doc-lp-grade spare-doc-case-lp
spare-doc-lp:
	$(MAKE) --no-print-directory GRADE=lp spare-doc-lp-grade

spare-doc-lp-grade:
	@[ "$(GRADE)" = lp ] || { echo "spare-doc-lp-grade: run it as make spare-doc-lp"; exit 1; }
	@[ -n "$(RUN)" ] && [ -n "$(FINAL_RUN)" ] || { echo "spare-doc-lp: give RUN=placement run and FINAL_RUN=run of the final layout"; exit 1; }
	@mkdir -p $(dir $(SPARE_DOC_OUT))
	python3 scripts/spare_list.py $(SPARE_DOC_ARGS) --run $(RUN) --final-def $(SPARE_DOC_DEF) --final-run $(FINAL_RUN) \
	    --make-target spare-doc-lp --output $(SPARE_DOC_OUT)

# Show the generator refusing bad lists, logs and layouts made from the
# revision's own list
spare-doc-case-lp:
	$(MAKE) --no-print-directory GRADE=lp spare-doc-case-grade

# Layout picture
# The small picture, 800 pixels wide, is drawn at the scale of release 1.2's,
# whose die the revision keeps. It carries the generator, the run and the
# final DEF's MD5 sum in its text.
LP_PICTURE_WORK = $(abspath $(LP_LAYOUT))/picture

.PHONY: lp-picture lp-picture-grade
lp-picture:
	$(MAKE) --no-print-directory GRADE=lp lp-picture-grade

lp-picture-grade: $(LP_FINAL)/6_final.def
	@[ "$(GRADE)" = lp ] || { echo "lp-picture-grade: run it as make lp-picture"; exit 1; }
	@mkdir -p $(LP_PICTURE_WORK) $(LP_DOC_DIR)
	@echo "lp-picture: drawing $<, log in $(LP_PICTURE_WORK)/picture.log"
	@sum=$$(md5sum < $< | cut -d' ' -f1); \
	    LAYOUT_LEFS="$(ROUTE_DEF_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$(LP_PICTURE_WORK)/route.png \
	    LAYOUT_NOTE="Routed layout of spadebill_lp$(if $(RUN), in run $(RUN)), final DEF MD5 $$sum" \
	    LAYOUT_NOTE_BY="flow/picture.tcl (make lp-picture)" QT_QPA_PLATFORM=offscreen \
	    $(ROUTE_VIEWER) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(LP_PICTURE_WORK)/picture.log 2>&1 \
	    || { tail -20 $(LP_PICTURE_WORK)/picture.log; exit 1; }
	@grep '^picture:' $(LP_PICTURE_WORK)/picture.log
	cp $(LP_PICTURE_WORK)/route_small.png $(LP_DOC_DIR)/layout_lp.png
