# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# met1 rails feed the rows, met4 straps run upright over the cell areas and
# stop at the macros, and met5 straps cross the whole core, macros included.
# The met5 straps are the block's supply pins, and the chip grid joins them at
# the west and east core edges.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macros
# Each SRAM brings vccd1 and vssd1 up on met4 along its sides, where the met5
# straps that pass over it drop their vias.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -grid_over_boundary \
    -halo [list $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)]
add_pdn_connect -grid sram -layers {met4 met5}
