# Layout settings of the six-macro derivative
# The flow reads this file in place of flow/config.mk when GRADE=sixmacro. It
# reads the 90 MHz grade's settings first, so each setting here replaces one
# of those. The specification's section "Six-macro derivative" derives the
# outline, the rows and the slots.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Outline
# Derived from the trial netlist at 48 % and 1.6:1, with six macros (run
# sixmacro_trial_01), and frozen with the RTL on the trial layout
# sixmacro_trial_12: 5,944 sites by 628 rows, 48.03 %
export CORE_SIZE_UM = 2734.24 1708.16
export MACRO_COUNT = 6

# Macro rows
# F1 and F2 stand at the west ends of their rows, and the banks flush east
# with AO0 under AE0. The slots between them hold the flip-flop memories.
export MACRO_ROWS = F1 AO0 AO1 / F2 AE0 AE1

# Keep the mouth of each channel free of cells 20 um into the band, as in the
# area-reduced derivative: global routing overflowed by a track at the mouths
# between AO0 and AO1 and between AE0 and AE1 (run sixmacro_trial_02).
export MACRO_CHANNEL_MOUTH_UM = 20

# Pins: release 1.2's order along each side, moved to the new edges
export PIN_TABLE = $(REPO_DIR)/flow/pins_release_1_2.tsv

# Placement
# Every word of a delay line or a flip-flop memory, with its clock gate, is
# one cluster of the global placer, as in the low-power revision.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/pre_global_place_sixmacro.tcl
export WORD_CLUSTER_MAX_FLOPS = 64
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/pre_detail_place_sixmacro.tcl

# Spare cells: release 1.1's 390 cells in 30 clusters
export SPARES_TCL = $(FLOW_DIR)/eco/spares.tcl
export SPARE_CELL_TARGET = 380
export SPARE_CELL_COUNT = 390
export SPARE_CLUSTER_COUNT = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place_lp.tcl

# Clock tree
# Word gates are leaves of the tree, each driving its word through a clock
# buffer among its registers, as in the low-power revision.
export WORD_GATE_CELLS = sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
export WORD_GATE_MAX_SLEW_NS = 0.20
export WRITE_GATE_BUFFER_UM = 150

# The tree below the trunk is split into regions (flow/cts.tcl): six regions
# of the other registers, each grown by the tree builder below a buffer of
# its own, and F3's and F4's words, two regions each, built by hand with a
# buffer for at most 16 word gates. A spoke on the trunk drives each region's
# buffer, and the regions are balanced after the tree (post_cts). On run
# sixmacro_trial_08's placement the builder alone gave a mean clk_core arrival
# of 4.16 ns on placement estimates, and the regions 3.19 ns (runs
# sixmacro_tree_07 to 18); routed, the regions gave a mean of 3.221 ns and a
# latest register at 3.397 ns at ss (run sixmacro_trial_12).
export CTS_REGIONS = 3 2
export CTS_REGION_GROUPS = u_fft64.u_f3.* u_fft64.u_f4.*
export CTS_REGION_GROUP_SPLIT = 2
export CTS_REGION_GROUP_FANOUT = 16

# Global route
# The shares of met1 and met2 kept for pin access come down from the 90 MHz
# grade's 0.45 and 0.35 to 0.30 and 0.25, and met3's from 0.05 to none. At
# 0.40 on met1, seven of the ten gcell edges that global routing overflowed
# by one track were met1 edges (run sixmacro_trial_02), and at 0.30 on met2
# the last edge left, among the stage 5 words in the east band, was a met2
# edge at 38 % of met2 in use (run sixmacro_trial_06). With the FIFO's flush
# handshake the placement moved, and at 0.35 on met1 two met1 edges and one
# met3 edge held one track over the adjusted capacity with free tracks left,
# where the router stops (run sixmacro_route_01).
export GRT_LOWER_ADJUSTMENTS = 0.30 0.25 0.0

# Give the global router 100 rounds of rip-up and reroute, not 30. Over four
# placements the last one or two gcell edges overflowed by one track each,
# at places that moved from run to run (runs sixmacro_trial_04 and 05).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
