source flow/common/open.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -or_seed $route_seed -verbose 1
check_antennas

source flow/common/save.tcl
