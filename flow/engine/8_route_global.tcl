source flow/common/open.tcl

set_placement_padding -masters $padded_cells -left 1 -right 1

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(REPORT_DIR)/route_global.markers

# REPAIR
# Timing on the global routes, both corners loaded.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $diode_cell -diode_only -ratio_margin $antenna_ratio_margin
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/common/save.tcl
