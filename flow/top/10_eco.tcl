source flow/common/open.tcl

# ECO ON THE ROUTED DATABASE
# The flow's repairs judge slew and load on global routes. On the routed
# and extracted wires sign-off found one pin at 0.5003 ns against the
# 0.5 ns limit at the slow corner (run T16), on a net whose detailed route
# came out longer than its global one. This stage extracts the routed wires
# with the kit's maximum RC rules, repairs slew and load with a margin in
# hand for the difference between this extraction and sign-off's, repairs
# setup on the same wires, routes what changed and repairs its antennas.
# Hold is left to the fast corner's own run; what this stage changes is
# reported there by sign-off.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $padded_cells -left 1 -right 1

puts "eco: before, on the routed wires"
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3

# The SDC's 0.5 ns transition limit less the margin is the ECO's aim.
set_max_transition [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
repair_routed_timing -rounds $eco_rounds -skip_hold \
    -extract_args [list -ext_model_file $::env(RC_RULES)] \
    -route_args [list -or_seed $route_seed]

puts "eco: after, against the SDC's own limit"
set_max_transition $slew_limit [current_design]
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_tns -digits 3
check_antennas
check_placement -verbose

source flow/common/save.tcl
