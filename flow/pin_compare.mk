# Pin comparison against release 1.2

PIN_TABLE = flow/pins_release_1_2.tsv
PIN_COMPARE_DEF ?= $(LAYOUT_RESULTS)/3_place.def
PIN_COMPARE_WORK = $(abspath $(or $(BUILD),build))/pin_compare
PIN_COMPARE = python3 scripts/pin_compare.py --table $(PIN_TABLE)

.PHONY: pin-table pin-compare pin-compare-case pin-compare-lef pin-compare-lef-case

# Write the table again from release 1.2's final DEF, which must have the
# release's sum
RELEASE_1_2_DEF_MD5 = d6f0cd06c0437715f09769d7b6f76d3b
PIN_TABLE_DEF ?= $(METAL_RESULTS)/6_final.def

pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --def-name '$$(METAL_RESULTS)/6_final.def' \
	    --release 1.2 --md5 $(RELEASE_1_2_DEF_MD5) --output $(PIN_TABLE)

# Compare every pin and the die area with the table
pin-compare:
	$(PIN_COMPARE) --def $(PIN_COMPARE_DEF)

# Move one pin by a track, remove it, cut the DEF short, garble it, empty its
# pins, name no file and garble the table: each must fail, the DEF as given
# must pass
pin-compare-case:
	@rm -rf $(PIN_COMPARE_WORK)/case && mkdir -p $(PIN_COMPARE_WORK)/case
	python3 tests/cases/pin_moved.py --def $(PIN_COMPARE_DEF) --table $(PIN_TABLE) --work $(PIN_COMPARE_WORK)/case

# Compare the pins and size of the hand-off abstract with the table
PIN_COMPARE_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
PIN_COMPARE_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

pin-compare-lef:
	$(PIN_COMPARE) --lef $(PIN_COMPARE_LEF)

# Move a pin's rectangle and a supply strap by a track, remove the pin, cut the
# abstract short, garble it, drop its macro or its pins and name no file: each
# must fail, the abstract as given must pass
pin-compare-lef-case:
	@rm -rf $(PIN_COMPARE_WORK)/lef_case && mkdir -p $(PIN_COMPARE_WORK)/lef_case
	python3 tests/cases/pin_moved_lef.py --lef $(PIN_COMPARE_LEF) --table $(PIN_TABLE) \
	    --tech-lef $(PIN_COMPARE_TECH_LEF) --work $(PIN_COMPARE_WORK)/lef_case

# Pin order against the table, for a die whose pins keep release 1.2's sides,
# layers and order but not its positions
PIN_ORDER = python3 scripts/pin_order.py --table $(PIN_TABLE)
PIN_ORDER_DEF ?= $(LAYOUT_RESULTS)/3_place.def
PIN_ORDER_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
PIN_ORDER_WORK ?= $(PIN_COMPARE_WORK)

.PHONY: pin-order pin-order-case pin-order-lef pin-order-lef-case

# Compare the side, layer and place in order of every signal pin of the DEF
pin-order:
	$(PIN_ORDER) --def $(PIN_ORDER_DEF)

# Swap two neighbouring pins, move one to another side, put one on another
# layer, stack two, remove one, cut the DEF short, garble it, add a line it
# cannot parse, drop or empty its pins, name no file and garble the table: each
# must fail for its own reason, the DEF as given must pass
pin-order-case:
	@rm -rf $(PIN_ORDER_WORK)/order_case && mkdir -p $(PIN_ORDER_WORK)/order_case
	python3 tests/cases/pin_order_swapped.py --def $(PIN_ORDER_DEF) --table $(PIN_TABLE) \
	    --work $(PIN_ORDER_WORK)/order_case

# Compare the side, layer and place in order of every signal pin of the abstract
pin-order-lef:
	$(PIN_ORDER) --lef $(PIN_ORDER_LEF)

# The same bad copies of the abstract, which must fail, and the abstract as
# given, which must pass
pin-order-lef-case:
	@rm -rf $(PIN_ORDER_WORK)/order_lef_case && mkdir -p $(PIN_ORDER_WORK)/order_lef_case
	python3 tests/cases/pin_order_swapped.py --lef $(PIN_ORDER_LEF) --table $(PIN_TABLE) \
	    --work $(PIN_ORDER_WORK)/order_lef_case
