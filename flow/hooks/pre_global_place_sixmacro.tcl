# Before global placement, six-macro derivative

# Put every signal pin on release 1.2's side, in release 1.2's order
source [file join [file dirname [info script]] pre_global_place_compact.tcl]

# Make each gated word one cluster of the placer
# As in the low-power revision, a word is a clock gate with at most
# WORD_CLUSTER_MAX_FLOPS registers behind it and no macro pin: the delay line
# words, the flip-flop memories' words and their read registers.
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
