# CLOCK TREE
# Without a skew bound the tree builder spends skew on timing.
proc layout_tree_options {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}

# PLACEMENT
proc layout_placement_options {seed} {
    return [list -random_seed $seed]
}
