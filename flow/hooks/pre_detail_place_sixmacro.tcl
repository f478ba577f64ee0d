# Before detailed placement, six-macro derivative

source [file join [file dirname [info script]] pre_detail_place.tcl]
set block [ord::get_db_block]

# Legalize the word registers two sites apart
# With one site, global routing overflowed by one track at two gcells among
# F4's words in the south slot, where their outputs gather for the first
# level of the read multiplexer (run sixmacro_trial_04), and with the
# memories' words alone spaced, at one gcell among fft16's words and one in
# the east band (run sixmacro_trial_05). Every word of a delay line or a
# memory puts 32 outputs and 32 data inputs in a few gcells. The global
# placer pads every cell alike, so the wider spacing is taken at
# legalization.
set word_registers {}
foreach cell [get_cells {*g_word*}] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match *df* [[$inst getMaster] getName]]} {
        lappend word_registers $cell
    }
}
if {[llength $word_registers] == 0} {
    error "pre_detail_place: no word register found"
}
set_placement_padding -instances $word_registers -left 2 -right 2
puts "pre_detail_place: [llength $word_registers] word registers padded by two sites"
