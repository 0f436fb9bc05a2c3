# CLOCK TREE
# Without a skew bound the tree builder spends skew on timing.
proc layout_tree_options {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}

# PLACEMENT
proc layout_placement_options {seed} {
    return [list -random_seed $seed]
}

# REPAIR
# A level's settings may trade more area for slack than the repair's
# default, and have it close every end within reach.
proc layout_repair_settings {} {
    if {[info exists ::repair_area_per_period]} {
        set_opt_config -area_per_period $::repair_area_per_period
    }
    if {[info exists ::repair_close_reachable]} {
        set_opt_config -close_reachable $::repair_close_reachable
    }
}
