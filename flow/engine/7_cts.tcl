source flow/common/open.tcl

set_placement_padding -masters $padded_cells -left 1 -right 1
estimate_parasitics -placement

# CLOCK TREE
# Without a skew limit the tree builder spends skew on timing, and the port
# budgets need the port registers close to the mean arrival.
clock_tree_synthesis {*}[layout_tree_options $clock_max_skew $clock_max_slew]
report_clock_skew -digits 3

# PORT BUDGETS
# The SDC finds the mean arrival now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Both corners are loaded: setup binds at the slow one and hold at the fast.
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source flow/common/save.tcl
