source flow/common/open.tcl
source flow/common/antennas.tcl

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

# misses: pins over their slew, load and fanout limits. Pins on a net that a
# partition drives are left out of the slew count, since the driver lies
# inside the partition, where the top cannot repair it.
proc misses {} {
    set slew 0
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/([^/\s]+)\s.*\(VIOLATED\)} $line -> name pin]} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            set net [[$inst findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} continue
        }
        incr slew
    }
    return [list $slew [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

puts "eco: before, on the routed wires"
extracted before
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
puts "eco: slew, load and fanout misses before: [misses]"

# CONSTANT NETS
# The router's timer gives a tied net no slew, so repair buffers it blind;
# sign-off times it like any other. In the first round the buffers behind
# tie cells go, and each load gets a tie cell of its own beside it, since
# one tie cell drove a register at 0.54 ns and a buffer behind another two
# at 0.505 ns at 48 bins (run T19). The ties' nets then stay as routed.
#
# Spare cells are left alone by name: their buffers have open outputs and
# would be removed, and their tie nets are dont_touch, so tie fan-out repair
# passes them by. report_spares in the final stage counts them.
proc tie_buffers {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::tie_cell || [string match spare_* [$inst getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL"} continue
            foreach load [$net getITerms] {
                set master [[[$load getInst] getMaster] getName]
                if {[$load isInputSignal] && [regexp {__(clk)?buf_\d+$} $master]
                    && ![string match spare_* [[$load getInst] getName]]} {
                    lappend names [[$load getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}

proc tie_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::tie_cell || [string match spare_* [$inst getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL"} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

# CLOCK DRIVERS
# repair_design leaves clock nets alone. Where a level's settings give the
# clock cells' sizes, a tree buffer or inverter with a pin of its net over
# the check's limit on the extracted wires takes the next size up, and the
# round routes its nets again.
proc size_up_clock_drivers {limit} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set worst 0.0
        foreach term [[$output getNet] getITerms] {
            if {![$term isInputSignal]} continue
            set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst <= $limit || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} continue
        foreach larger $::eco_clock_sizes {
            if {$larger <= $size} continue
            set master [[ord::get_db] findMaster $family$larger]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                incr sized
                break
            }
        }
    }
    return $sized
}

# LONG WIRES
# A two-pin net that routes round the bin SRAM stack can read far slower on
# its extracted wire than the repairs estimate, and they then leave it (run
# G6: pins 811 um apart, 1,362 um of wire, 0.50 ns at the load behind a
# buf_16). Where a level's settings name a split buffer, each such net over
# the check's limit gets one halfway between its pins.
proc split_slow_wires {block cell} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set split 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/([^/\s]+)\s.*\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm $pin]
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set dbu [$block getDbUnitsPerMicron]
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin] -location [list $x $y] \
            -buffer_name split -net_name split
        incr split
    }
    return $split
}

# REPAIR ROUNDS
# Each round repairs slew and load on the extracted wires against the SDC's
# limit less the margin, and setup where a repair cost it, routes again only
# the nets whose pins changed or moved, and extracts the result. Repair on
# the global routes' estimates left six misses at 48 bins (run T19) and put
# five buffers in a row into a scheduler path, which then missed setup by
# 0.575 ns.
set aim [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set before [where $block]
    if {[info exists eco_clock_sizes]} {
        set limit [expr {$slew_limit * (1.0 - $eco_check_margin / 100.0)}]
        puts "eco: round $round, [size_up_clock_drivers $limit] clock drivers one size up"
    }
    if {$round > 1 && [info exists eco_split_buffer]} {
        set_max_transition [expr {$slew_limit * (1.0 - $eco_check_margin / 100.0)}] [current_design]
        puts "eco: round $round, [split_slow_wires $block $eco_split_buffer] slow two-pin wires split"
    }
    global_route -start_incremental
    if {$round == 1} {
        set removed 0
        while {[llength [set buffers [tie_buffers $block]]]} {
            set removed [expr {$removed + [llength $buffers]}]
            remove_buffers {*}$buffers
        }
        puts "eco: $removed buffers behind tie cells removed"
        set old_ties [tie_nets $block]
        repair_tie_fanout -separation 1 $tie_cell/HI
        repair_tie_fanout -separation 1 $tie_cell/LO
        foreach name $old_ties {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set ties [tie_nets $block]
        foreach name $ties {
            set_dont_touch [get_nets $name]
        }
        puts "eco: [llength $old_ties] tied nets split into [llength $ties]"
    }
    set_max_transition $aim [current_design]
    repair_design
    repair_timing -setup -setup_margin 0.0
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
    puts "eco: round $round, [dict size $touched] nets routed again"
    global_route -end_incremental

    # Antennas are repaired on the detailed wires, as many rounds as needed
    # up to the limit.
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
    set antenna_round 0
    while {[check_antennas] && $antenna_round < $eco_antenna_rounds} {
        repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
        detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
        incr antenna_round
    }

    # Misses are counted against the limit less a smaller margin, since
    # sign-off's extraction read 0.5198 ns on a pin that this one put under
    # 0.5 ns (run T22).
    puts "eco: after round $round, against the SDC's limit less the check margin"
    extracted round$round
    set_max_transition [expr {$slew_limit * (1.0 - $eco_check_margin / 100.0)}] [current_design]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_worst_slack -max -digits 3
    set left [misses]
    set_max_transition $slew_limit [current_design]
    set slack [sta::worst_slack -max]
    puts "eco: slew, load and fanout misses after round $round: $left, setup slack [format %.3f $slack] ns"
    if {[tcl::mathop::+ {*}$left] == 0 && $slack >= 0.0} {
        break
    }
}

# ANTENNAS BY SIGN-OFF'S RULE
repair_judged_antennas eco $antenna_judged_rounds

check_placement -verbose
report_tns -digits 3
if {[tcl::mathop::+ {*}$left] > 0 || $slack < 0.0} {
    error "eco: limits or setup still missed on the extracted wires: $left, [format %.3f $slack] ns"
}

source flow/common/save.tcl
