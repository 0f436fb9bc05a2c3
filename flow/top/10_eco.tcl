source flow/common/open.tcl

# ECO ON THE ROUTED DATABASE
# The flow's repairs judge slew and load on global routes. On the routed
# and extracted wires sign-off found one pin at 0.5003 ns against the
# 0.5 ns limit at the slow corner (run T16), on a net whose detailed route
# came out longer than its global one. This stage extracts the routed wires
# with the kit's maximum RC rules and reports the misses, repairs slew and
# load on the global routes with a margin in hand for what detailed routing
# and sign-off's extraction add, routes again only the nets whose pins
# changed or moved, and fails if its own extraction still finds a miss.
# Hold is judged by sign-off at the fast corner.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]

# where: each instance's master and place
proc where {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# extracted: the routed wires extracted with the kit's RC rules and handed
# to the timer through a SPEF file
proc extracted {name} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(REPORT_DIR)/eco_$name.spef
    read_spef $::env(REPORT_DIR)/eco_$name.spef
}

# misses: pins over their slew, load and fanout limits
proc misses {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

puts "eco: before, on the routed wires"
extracted before
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
puts "eco: slew, load and fanout misses before: [misses]"

# CONSTANT NETS
# The router's timer gives a tied net no slew, so repair would buffer it
# blind; sign-off times it like any other. The ties' nets stay as routed.
set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL"} {
            set_dont_touch [get_nets [$net getName]]
            incr tied
        }
    }
}
puts "eco: $tied tied nets kept"

# REPAIR
# On the global routes, against the SDC's transition limit less the margin.
set aim [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set before [where $block]
global_route -start_incremental
estimate_parasitics -global_routing
set_max_transition $aim [current_design]
repair_design
detailed_placement
set_max_transition $slew_limit [current_design]

# Nets on a new, resized or moved instance lose their wires.
set after [where $block]
set touched {}
dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE
# Antennas are repaired on the detailed wires, as many rounds as needed
# up to the limit.
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
set round 0
while {[check_antennas] && $round < $eco_antenna_rounds} {
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
    incr round
}
check_placement -verbose

puts "eco: after, against the SDC's own limit"
extracted after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_tns -digits 3
set left [misses]
puts "eco: slew, load and fanout misses after: $left"
if {[tcl::mathop::+ {*}$left] > 0} {
    error "eco: limits still missed on the extracted wires: $left"
}

source flow/common/save.tcl
