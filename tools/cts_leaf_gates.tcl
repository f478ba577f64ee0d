# Word gates as leaves of the tree builder

# The builder then puts each gate where a leaf buffer would go and counts
# the gate and what it drives in the leaf's delay.
set_cts_config -leaf_gates [get_cells $::word_gates]
puts "cts: [llength $::word_gates] word gates marked as leaves of the tree"
