# Spare cell documents of the grades with spares from placement

SPARE_DOC_WORK ?= $(abspath $(or $(BUILD),build))/spare_doc
SPARE_DOC_LIST ?= $(LAYOUT_RESULTS)/spare_cells.tsv
SPARE_DOC_TILES ?= $(LAYOUT_RESULTS)/spare_cells_tiles.tsv
SPARE_DOC_LOG ?= $(LAYOUT_WORK)/logs/sky130hd/spadebill/base/3_5_place_dp.log
SPARE_DOC_DEF ?= $(FINAL_RESULTS)/6_final.def
SPARE_DOC_OUT ?= doc/spare_cells_$(GRADE).rst

SPARE_DOC_TITLE_100 = Spadebill-SPEC spare cells, 100 MHz grade
SPARE_DOC_DESIGN_100 = spadebill_100
SPARE_DOC_GRADE_100 = the 100 MHz grade
SPARE_DOC_TITLE_compact = Spadebill-SPEC spare cells, area-reduced derivative
SPARE_DOC_DESIGN_compact = spadebill_compact
SPARE_DOC_GRADE_compact = the area-reduced derivative

# The hook that adds the spares, and whether they may move after it: the
# derivative fixes its spares in place, the 100 MHz grade does not
SPARE_DOC_HOOK_100 = flow/hooks/post_detail_place_100.tcl
SPARE_DOC_HOOK_compact = flow/hooks/post_detail_place_compact.tcl
SPARE_DOC_MOVED_100 = --allow-moved
SPARE_DOC_HOOK = $(SPARE_DOC_HOOK_$(GRADE))

SPARE_DOC_ARGS = --list $(SPARE_DOC_LIST) --tiles $(SPARE_DOC_TILES) --log $(SPARE_DOC_LOG) --stage placement \
    --title "$(SPARE_DOC_TITLE_$(GRADE))" --design $(SPARE_DOC_DESIGN_$(GRADE)) \
    --database "the placed design of $(SPARE_DOC_GRADE_$(GRADE))" \
    --added-by "the detailed placement step ($(SPARE_DOC_HOOK))"

.PHONY: spare-doc-100 spare-doc-compact spare-doc-grade spare-doc-case spare-doc-case-grade

# Write the document of a grade from its placement's list and its final layout.
# The 100 MHz grade's spares are not fixed, and the legalisation after the
# clock tree and the repair after global routing shift some of them, so its
# document gives the final layout's locations and lists every spare that
# moved. In the derivative a moved spare fails.
spare-doc-100 spare-doc-compact:
	$(MAKE) --no-print-directory GRADE=$(patsubst spare-doc-%,%,$@) spare-doc-grade

spare-doc-grade:
	@[ "$(GRADE)" = 100 ] || [ "$(GRADE)" = compact ] || { echo "spare-doc-grade: run it as make spare-doc-100 or spare-doc-compact"; exit 1; }
	@[ -n "$(RUN)" ] && [ -n "$(FINAL_RUN)" ] || { echo "spare-doc-grade: give RUN=placement run and FINAL_RUN=run of the final layout"; exit 1; }
	python3 scripts/spare_list.py $(SPARE_DOC_ARGS) --run $(RUN) --final-def $(SPARE_DOC_DEF) --final-run $(FINAL_RUN) \
	    $(SPARE_DOC_MOVED_$(GRADE)) --make-target spare-doc-$(GRADE) --output $(SPARE_DOC_OUT)

# Show the generator refusing bad inputs, on the 100 MHz grade's list
spare-doc-case:
	$(MAKE) --no-print-directory GRADE=100 spare-doc-case-grade

spare-doc-case-grade:
	@rm -rf $(SPARE_DOC_WORK)/case && mkdir -p $(SPARE_DOC_WORK)/case
	@test -s $(SPARE_DOC_LIST) || { echo "spare-doc-case: no spare list $(SPARE_DOC_LIST)"; exit 1; }
	@echo "spare-doc-case: writing the bad inputs in $(SPARE_DOC_WORK)/case"
	awk -F'\t' -v OFS='\t' 'NR == 10 { NF = NF - 1 } 1' $(SPARE_DOC_LIST) > $(SPARE_DOC_WORK)/case/cut_line.tsv
	awk -F'\t' -v OFS='\t' 'NR == 5 { $$6 = "27x.3" } 1' $(SPARE_DOC_LIST) > $(SPARE_DOC_WORK)/case/bad_number.tsv
	awk -F'\t' 'NR != 7' $(SPARE_DOC_LIST) > $(SPARE_DOC_WORK)/case/dropped.tsv
	sed 's/^spare_c01_inv_2\tsky130_fd_sc_hd__inv_2\tinv/spare_c01_inv_3\tsky130_fd_sc_hd__inv_2\tinv/' \
	    $(SPARE_DOC_LIST) > $(SPARE_DOC_WORK)/case/renamed.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "spare_c01_inv_1" { $$6 = sprintf("%.3f", $$6 + 9.2) } 1' $(SPARE_DOC_LIST) \
	    > $(SPARE_DOC_WORK)/case/moved.tsv
	head -n 100000 $(SPARE_DOC_DEF) > $(SPARE_DOC_WORK)/case/cut_short.def
	@set -e; work=$(SPARE_DOC_WORK)/case; args='$(SPARE_DOC_ARGS) --run case --final-run case'; \
	    run() { name=$$1; expect=$$2; shift 2; \
	        if eval python3 scripts/spare_list.py $$args "$$@" --output $$work/$$name.rst > $$work/$$name.log 2>&1; then \
	            echo "spare-doc-case: FAIL, the $$name case was accepted"; exit 1; fi; \
	        grep -q "$$expect" $$work/$$name.log || { echo "spare-doc-case: FAIL, the $$name case failed otherwise:"; cat $$work/$$name.log; exit 1; }; \
	        test ! -e $$work/$$name.rst || { echo "spare-doc-case: FAIL, the $$name case wrote a document"; exit 1; }; \
	        echo "spare-doc-case: $$name refused: $$(grep -m1 ERROR $$work/$$name.log)"; }; \
	    run missing_list 'cannot read' --list $$work/absent.tsv --final-def $(SPARE_DOC_DEF) --allow-moved; \
	    run cut_line 'fields, expected' --list $$work/cut_line.tsv --final-def $(SPARE_DOC_DEF) --allow-moved; \
	    run bad_number 'is not a number' --list $$work/bad_number.tsv --final-def $(SPARE_DOC_DEF) --allow-moved; \
	    run dropped 'cluster c01 holds 12 cells, the others 13' --list $$work/dropped.tsv --final-def $(SPARE_DOC_DEF) --allow-moved; \
	    run missing_log 'cannot read' --log $$work/absent.log --final-def $(SPARE_DOC_DEF) --allow-moved; \
	    run renamed 'spare_c01_inv_3 is not in the layout' --list $$work/renamed.tsv --final-def $(SPARE_DOC_DEF) --allow-moved; \
	    run cut_short_def 'ends inside its components' --final-def $$work/cut_short.def --allow-moved; \
	    run missing_def 'cannot read' --final-def $$work/absent.def --allow-moved; \
	    run moved 'spare_c01_inv_1 .*listed at' --list $$work/moved.tsv --final-def $(SPARE_DOC_DEF)
	@echo "spare-doc-case: PASS, every bad list, log and layout was refused"
