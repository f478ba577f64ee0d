# Mask comparison of two merged layouts

MASK_WORK = $(abspath $(or $(BUILD),build))/mask_compare
MASK_BASE ?= $(ECO_RESULTS)/6_final.gds
MASK_NEW ?= $(METAL_RESULTS)/6_final.gds
MASK_REPORT ?= $(MASK_WORK)/layers.tsv

# A metal-only change may touch the contacts and metals from mcon up to met4
MASK_ALLOWED = mcon met1 via met2 via2 met3 via3 met4

# Layer names come from the platform's technology first, then from the map
# that wrote the layout, which alone names the metal fill on datatype 28.
MASK_LAYER_MAPS = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(ROUTE_LAYER_MAP)
MASK_COMPARE = python3 scripts/mask_compare.py --top $(TOP) --allow $(MASK_ALLOWED) \
    --layer-map $(MASK_LAYER_MAPS) --threads $(THREADS)

.PHONY: mask-compare mask-compare-case

# Compare the layouts layer by layer
mask-compare: $(ROUTE_LAYER_MAP)
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_COMPARE) --base $(MASK_BASE) --new $(MASK_NEW) --report $(MASK_REPORT)

# Move one standard cell of the base by a site and expect the comparison to
# fail on the layers below mcon. Exit status 1 is the failed comparison, 2 one
# that could not run.
MASK_CASE = $(MASK_WORK)/case
MASK_CASE_LAYERS = diff poly li1

mask-compare-case: $(ROUTE_LAYER_MAP)
	@rm -rf $(MASK_CASE) && mkdir -p $(MASK_CASE)
	python3 tests/cases/mask_moved_cell.py --input $(MASK_BASE) --output $(MASK_CASE)/moved.gds --top $(TOP)
	@echo "mask-compare-case: comparing, log in $(MASK_CASE)/compare.log"
	@$(MASK_COMPARE) --base $(MASK_BASE) --new $(MASK_CASE)/moved.gds --report $(MASK_CASE)/layers.tsv \
	    > $(MASK_CASE)/compare.log 2>&1; status=$$?; \
	    grep -E '^mask_compare: (report|allowed|PASS|FAIL)' $(MASK_CASE)/compare.log; \
	    [ $$status -eq 1 ] || { echo "mask-compare-case: FAIL, the comparison ended with status $$status, not 1"; exit 1; }
	@for layer in $(MASK_CASE_LAYERS); do \
	    grep '^mask_compare: FAIL, ' $(MASK_CASE)/compare.log | grep -q -E "(: |; )$$layer\." \
	    || { echo "mask-compare-case: FAIL, the comparison did not name $$layer"; exit 1; }; done
	@echo "mask-compare-case: PASS, the moved cell failed the comparison on $(MASK_CASE_LAYERS)"
