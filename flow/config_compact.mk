# Layout settings of the area-reduced derivative
# Read after flow/config.mk when GRADE=compact, so each setting here replaces
# the 90 MHz grade's. The specification's section "Area-reduced derivative"
# derives each figure.

# Outline
# 6,064 sites by 532 rows: the south macro row with its 60 um channels and
# 40 um ends sets the width, and the die ceiling of 4,130,000 um2 the rows.
# With the margins of the 90 MHz grade (10.12 and 10.88 um) the die is
# 2,809.68 x 1,468.80 um, 4,126,858 um2. The floorplan check holds these
# figures, not the requirements' 48 % at 1.6:1, which bind the two released
# grades.
export CORE_SIZE_UM = 2789.44 1447.04
export CORE_UTIL_PERCENT = 60.2
export CORE_WIDTH_OVER_HEIGHT = 1.928

# Macro rows
# As in the 90 MHz grade, with the mouth of each channel kept free of cells
# 20 um into the band. With cells packed to the halo, global routing
# overflowed by one track at the mouth between AO0 and AO1, where the odd
# bank's address and data buses turn out of the channel (run
# compact_trial_02). With the mouths free it overflowed by one track under
# AE1's corner instead (run compact_trial_03), so the band takes 30 um from
# the outer channels, which narrow from 60 to 45 um. The capture registers sat
# 18 to 29 um from dout1 in the 90 MHz grade.
export MACRO_OUTER_CHANNEL_UM = 45
export MACRO_CHANNEL_MOUTH_UM = 20

# Placement
# The band's west third would hold the multipliers of pfb and fft16 at about
# 62 % if they kept their 90 MHz grade columns, which a target density of
# 0.50 would not allow. The placer spreads them east by wire length anyway:
# at 0.60 the three west columns held 35 % (run compact_trial_01). It packs
# dense logic up to the target, though, and global routing then overflowed
# by one to four tracks in such spots, at 0.60 and at 0.55 (runs
# compact_trial_01 to compact_trial_04), where the 90 MHz grade at 0.50 was
# clean. So the target stays at 0.50, with one site of padding each side.
export PLACE_DENSITY = 0.50

# Spare cells: release 1.1's 390 cells in 30 clusters, as in the 100 MHz grade
export SPARES_TCL = $(FLOW_DIR)/eco/spares.tcl
export SPARE_CELL_TARGET = 380
export SPARE_CELL_COUNT = 390
export SPARE_CLUSTER_COUNT = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place_compact.tcl

# Pins: release 1.2's order along each side, moved to the new edges
export PIN_TABLE = $(REPO_DIR)/flow/pins_release_1_2.tsv
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/pre_global_place_compact.tcl

# Clock tree: a write clock gate further than 150 um from its macro's clk0 pin
# drives it through a clock buffer beside the gate, put in after the tree is
# built (the route stage's hook after the tree). The placer put AO0's gate
# 700 um from the pin, and its output broke the slew and capacitance limits at
# ss (run compact_signoff_01).
export WRITE_GATE_BUFFER_UM = 150

# Global route
# The share of met1 kept for pin access comes down from 0.45 to 0.40
# (flow/hooks_route/pre_global_route.tcl). With the FIFO's flush handshake the
# placement moved, and one met1 gcell edge beside the even bank's address
# nets, at (2077, 980) um, held one track over the adjusted capacity with
# free tracks left, where the router stops (run compact_route_13).
export GRT_LOWER_ADJUSTMENTS = 0.40 0.35
