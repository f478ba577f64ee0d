# Spadebill layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = spadebill
export DESIGN_NICKNAME = spadebill
export PLATFORM = sky130hd

# Inputs
# The netlist and constraints are put in the results folder by flow/flow.mk.
export SDC_FILE ?= $(REPO_DIR)/constraints/spadebill_flow.sdc
export VERILOG_FILES ?= $(SYNTH_NETLIST_FILES)

# Libraries and macro views
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEW_DIR ?= $(REPO_DIR)/build/views
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_ss_100C_1v60_flow.lib)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_ff_n40C_1v95_flow.lib)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_ss_100C_1v60_flow.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Extraction rules of the kit, worst case, for the later stages
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Threads of every stage
export NUM_CORES = 4

# Floorplan
# flow/floorplan.tcl derives the core from the netlist at 48% and 1.6:1 unless
# CORE_SIZE_UM pins it. The outline was frozen with the RTL at commit c2a0b3f:
# 6,189 sites by 654 rows, as that netlist derived it.
export CORE_UTIL_PERCENT = 48
export CORE_WIDTH_OVER_HEIGHT = 1.6
export CORE_SIZE_UM ?= 2846.94 1778.88
export CORE_MARGIN_UM = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export SCAN_SWAP_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/post_macro_place.tcl
export MACRO_HALO_UM = 8
export MACRO_CHANNEL_UM = 60
export MACRO_ROW_END_UM = 40
export MACRO_OUTER_CHANNEL_UM = 60
export CONTROL_CHANNEL_UM = 150

# Taps
export TAPCELL_TCL = $(FLOW_DIR)/hooks/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/hooks/post_tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl

# Pins and routing layers
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/post_io_placement.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PLACE_DENSITY = 0.50
# Space every cell by a site on each side: the multipliers of pfb and fft16
# packed so tightly that global routing overflowed over them by one track.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hooks/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/hooks/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl

# Spare cells of the 100 MHz grade
# The grade carries release 1.1's 390 cells in 30 clusters. Its placement puts
# more anchors than their share into three tiles, so the count is held to 30
# clusters, taken from the tiles with the most clusters beyond their anchors.
# The hook stops on any other count.
ifeq ($(GRADE),100)
export SPARES_TCL = $(FLOW_DIR)/eco/spares.tcl
export SPARE_CELL_TARGET = 380
export SPARE_CELL_COUNT = 390
export SPARE_CLUSTER_COUNT = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place_100.tcl
endif

# Pins of the 100 MHz grade, as release 1.2 has them
ifeq ($(GRADE),100)
export PIN_TABLE = $(REPO_DIR)/flow/pins_release_1_2.tsv
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/pre_global_place_100.tcl
endif

# The area-reduced derivative's own settings
ifeq ($(GRADE),compact)
include $(FLOW_DIR)/config_compact.mk
endif
