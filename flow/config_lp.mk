# Layout settings of the low-power revision
# The flow reads this file in place of flow/config.mk when GRADE=lp. It reads
# the 90 MHz grade's settings first, so each setting here replaces one of
# those. The revision is built on release 1.2's die, macro places, power grid
# and pins, so it follows the 100 MHz grade wherever the two grades differ
# from the area-reduced derivative in the outline, and takes the derivative's
# later fixes to the clock tree, the clock multiplexers and the spares.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Outline
# Release 1.2's core (2,846.94 x 1,778.88 um, die 2,867.18 x 1,800.64 um),
# its 60 um outer channels and its macro rows, all left as flow/config.mk sets
# them, so that the abstract is release 1.2's. The revision's netlist is
# smaller than release 1.2's (37,015 cells against 38,083), so the outline
# starts at 47.78 % and the floorplan check holds the released grades' 48 %.
# The placement density stays at the 90 MHz grade's 0.50.

# Pins: release 1.2's table, every pin at its released place
export PIN_TABLE = $(REPO_DIR)/flow/pins_release_1_2.tsv

# Placement
# Every word of a delay line, with its clock gate, is one cluster of the
# global placer, so that a word's registers stand together and its gate
# drives a short net. Without the clusters the write bus and the read
# multiplexer spread each word by bit: the box round a gated net measured
# 264 um (median) and up to 1,541 um in half perimeter, against 62 and
# 104 um with them. The hook also puts the pins where release 1.2 has them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/pre_global_place_lp.tcl
export WORD_CLUSTER_MAX_FLOPS = 64

# Spare cells: release 1.1's 390 cells in 30 clusters, fixed where the list
# puts them, as in the derivative
export SPARES_TCL = $(FLOW_DIR)/eco/spares.tcl
export SPARE_CELL_TARGET = 380
export SPARE_CELL_COUNT = 390
export SPARE_CLUSTER_COUNT = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place_lp.tcl

# Clock tree
# The word gates are leaves of the tree (flow/cts.tcl), each driving its word
# through a clock buffer among its registers, and after the tree each is
# hung a level up where it then takes a buffer's place, and sized
# (flow/hooks_route/word_gates.tcl). The slew bound at a word's registers at
# ss keeps sign-off's 150 ps at tt, as the derivative's bound on its read
# leaves does. A write clock gate further than 150 um from its macro's clk0
# pin drives it through a clock buffer, as in the derivative.
export WORD_GATE_CELLS = sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
export WORD_GATE_MAX_SLEW_NS = 0.20
export WRITE_GATE_BUFFER_UM = 150

# Global route
# The shares of met1 and met2 kept for pin access come down from 0.45 and
# 0.35 to 0.35 and 0.30, and met3's from 0.05 to none
# (flow/hooks_route/pre_global_route.tcl). The word clusters overflowed
# three gcell edges by one track each at the 90 MHz grade's shares, which
# 0.40 on met1 cleared. With the FIFO's flush handshake the placement moved,
# and one met1 and two met3 edges held one track over the adjusted capacity
# with free tracks left, where the router stops (run lp_route_05).
export GRT_LOWER_ADJUSTMENTS = 0.35 0.30 0.0
