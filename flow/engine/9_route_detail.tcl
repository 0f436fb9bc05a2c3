source flow/common/open.tcl
source flow/common/antennas.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -or_seed $route_seed -verbose 1
check_antennas

# ANTENNAS BY SIGN-OFF'S RULE
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
repair_judged_antennas route $antenna_judged_rounds

source flow/common/save.tcl
