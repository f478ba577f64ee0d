# Before global placement, low-power revision

# Put every signal pin where release 1.2 has it
source [file join [file dirname [info script]] pre_global_place_100.tcl]

# Make each gated word one cluster of the placer
# A word is a clock gate with its registers: a gate that clocks at most
# WORD_CLUSTER_MAX_FLOPS registers and no macro pin. The gates of the
# accumulator banks clock macro pins and the dump gate over a thousand
# registers, so they stay out. Capture cells are fixed at this stage, and the
# placer leaves fixed cells out of a cluster.
set block [ord::get_db_block]
set word_count 0
set member_count 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set members [list $inst]
    set macro_pins 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macro_pins
        } else {
            lappend members [$iterm getInst]
        }
    }
    set flops [expr {[llength $members] - 1}]
    if {$macro_pins > 0 || $flops == 0 || $flops > $::env(WORD_CLUSTER_MAX_FLOPS)} {
        continue
    }
    placement_cluster [lmap member $members {$member getName}]
    incr word_count
    incr member_count [llength $members]
}
if {$word_count == 0} {
    error "pre_global_place: no gated word found"
}
puts "pre_global_place: $word_count gated words made placement clusters, $member_count cells"
