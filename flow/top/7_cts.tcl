source flow/common/open.tcl

set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $padded_cells -left 1 -right 1
estimate_parasitics -placement

# CLOCK ROOT
# clk enters at the south edge and is carried up the spine to a root
# buffer at the inner corner, from where the partitions at the far ends of
# both arms are about equally far. The buffer is kept through the tree and
# the repairs.
set root_x [expr {$die_height - $clock_root_inset}]
set root_y [expr {$die_height / 2 - $clock_root_inset}]
set root [insert_buffer -net $core_clock -buffer_cell $clock_root_cell -location [list $root_x $root_y] \
    -buffer_name ${core_clock}_root -net_name ${core_clock}_root]
set_dont_touch $root

# CLOCK TREES
# Each partition's clk pin is a sink with the insertion delay of its timing
# view. Without a skew limit the tree builder spends skew on timing, and the
# port budgets need the port registers close to the mean arrival.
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
