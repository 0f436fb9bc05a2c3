# Procedures of the partition's ECO: reading the patched netlist, values of
# nets over random patterns, and copying cones into the routed database.

# plain: a name without the escapes that the database puts before brackets
proc plain {name} {
    return [string map {\\ ""} $name]
}

# escaped: a plain name as the database writes it
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# SPARE CELLS
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# spare_driven: a tie net of a cluster, or a net that a spare cell drives
proc spare_driven {net} {
    if {[string match spare_* [$net getName]]} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [is_spare [$term getInst]]} {
            return 1
        }
    }
    return 0
}

# PATCHED NETLIST
# Instances with their cells and connections, and the drivers of its nets.
proc read_patched_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text "" text

    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$} $statement -> direction high low names]} {
            foreach name [split $names ","] {
                set name [string trim $name]
                if {$high eq ""} {
                    set bits [list $name]
                } else {
                    set bits {}
                    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                        lappend bits "$name\[$bit\]"
                    }
                }
                foreach bit $bits {
                    set ::patched_port($bit) $direction
                    if {$direction eq "input"} {
                        set ::patched_driver($bit) [list port $bit]
                    }
                }
            }
            continue
        }
        if {![regexp {^(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
        set name [plain [string trimleft $name \\]]
        set ::patched_master($name) $master
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)} $body] {
            if {$net eq ""} continue
            set net [string trimleft $net \\]
            dict set pins $pin $net
            if {[pin_is_output $master $pin]} {
                set ::patched_driver($net) [list $name $pin]
            }
        }
        set ::patched_pins($name) $pins
    }
}

proc pin_is_output {master pin} {
    if {![info exists ::pin_direction($master/$pin)]} {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            error "eco: no cell $master in the library"
        }
        set term [$cell findMTerm $pin]
        if {$term eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        set ::pin_direction($master/$pin) [$term getIoType]
    }
    return [expr {$::pin_direction($master/$pin) eq "OUTPUT"}]
}

# CELL FUNCTIONS
# Each output's Liberty function becomes a procedure over the patterns of
# its inputs. Flip-flops and clock gates have none and start a cone.
proc cell_function {master pin} {
    set key $master/$pin
    if {[info exists ::cell_function($key)]} {
        return $::cell_function($key)
    }
    set function [get_property [lindex [get_lib_pins $master/$pin] 0] function]
    if {$function eq "" || [regexp {IQ} $function]} {
        set ::cell_function($key) ""
        return ""
    }
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set body [string map {! ~ * & + |} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
    regsub -all {(^|[^A-Za-z0-9_$])1([^A-Za-z0-9_]|$)} $body {\1$::pattern_mask\2} body
    set procedure ::cell_function::[string map {/ __} $key]
    namespace eval ::cell_function {}
    proc $procedure $inputs "expr {($body) & \$::pattern_mask}"
    set ::cell_function($key) [list $procedure $inputs]
    return $::cell_function($key)
}

# PATTERNS
# Inputs, flip-flops and clock gates take random patterns, one per name, so
# the same register gets the same patterns in both netlists. The test
# inputs are held at 0, as in functional mode.
proc random_pattern {key} {
    if {![info exists ::random_pattern($key)]} {
        set value 0
        for {set word 0} {$word < $::eco_patterns / 32} {incr word} {
            set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
        }
        set ::random_pattern($key) $value
    }
    return $::random_pattern($key)
}

proc port_pattern {name} {
    if {$name in $::held_inputs} {
        return 0
    }
    return [random_pattern port:$name]
}

proc ones {value} {
    return [string length [string map {0 ""} [format %llb $value]]]
}

# patched_pattern: patterns of a net of the patched netlist
proc patched_pattern {net} {
    if {[info exists ::patched_net_pattern($net)]} {
        return $::patched_net_pattern($net)
    }
    if {![info exists ::patched_driver($net)]} {
        set ::patched_net_pattern($net) 0
        return 0
    }
    lassign $::patched_driver($net) inst pin
    if {$inst eq "port"} {
        set value [port_pattern $pin]
    } else {
        set master $::patched_master($inst)
        set function [cell_function $master $pin]
        if {$function eq ""} {
            set value [random_pattern register:$inst/$pin]
        } else {
            lassign $function procedure inputs
            set arguments {}
            foreach input $inputs {
                lappend arguments [patched_pattern [dict get $::patched_pins($inst) $input]]
            }
            set value [$procedure {*}$arguments]
        }
    }
    set ::patched_net_pattern($net) $value
    return $value
}

# routed_pattern: patterns of a net of the routed database
proc routed_pattern {net} {
    set name [$net getName]
    if {[info exists ::routed_net_pattern($name)]} {
        return $::routed_net_pattern($name)
    }
    set value 0
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set value [port_pattern [plain [$port getName]]]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        set function [cell_function $master $pin]
        if {$function eq ""} {
            set value [random_pattern register:[plain [$inst getName]]/$pin]
        } else {
            lassign $function procedure inputs
            set arguments {}
            foreach input $inputs {
                set input_net [[$inst findITerm $input] getNet]
                if {$input_net eq "NULL"} {
                    lappend arguments 0
                } else {
                    lappend arguments [routed_pattern $input_net]
                }
            }
            set value [$procedure {*}$arguments]
        }
    }
    set ::routed_net_pattern($name) $value
    return $value
}

# is_register: a flip-flop or clock gate of either netlist
proc is_register {master} {
    set cell [[ord::get_db] findMaster $master]
    foreach term [$cell getMTerms] {
        if {[$term getIoType] eq "OUTPUT" && [cell_function $master [$term getName]] eq ""} {
            return 1
        }
    }
    return 0
}

# clock_pin: the pin of a register that its clock enters
proc clock_pin {master pin} {
    return [expr {$pin in {CLK CLK_N GATE_N} || ([string match *dlclkp* $master] && $pin eq "CLK")}]
}

# data_pins: the pins of a register that decide its next state
proc data_pins {master} {
    set pins {}
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
        set pin [$term getName]
        if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
        if {[clock_pin $master $pin] || $pin in {SCD SCE}} continue
        lappend pins $pin
    }
    return $pins
}

# CONES
# routed_net_for: the routed net that carries a net of the patched netlist,
# built from the patched netlist's cells where no routed net has its patterns.
proc routed_net_for {net} {
    if {[info exists ::copied($net)]} {
        return $::copied($net)
    }
    set block [ord::get_db_block]
    set value [patched_pattern $net]
    set count [ones $value]
    set best ""
    if {$count >= $::eco_least_ones && $count <= $::eco_patterns - $::eco_least_ones
        && [dict exists $::routed_by_pattern $value]} {
        foreach candidate [dict get $::routed_by_pattern $value] {
            if {[$candidate getSigType] ne "SIGNAL"} continue
            set rank [list [llength [$candidate getBTerms]] [llength [$candidate getITerms]]]
            if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
                || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                set best $candidate
                set best_rank $rank
            }
        }
    }
    if {$best ne ""} {
        incr ::eco_paired
        set ::copied($net) $best
        return $best
    }

    if {![info exists ::patched_driver($net)]} {
        error "eco: net $net of the patched netlist has no driver"
    }
    lassign $::patched_driver($net) inst pin
    if {$inst eq "port"} {
        if {![info exists ::routed_port($pin)]} {
            error "eco: no port $pin in the routed database"
        }
        set ::copied($net) [$::routed_port($pin) getNet]
        return $::copied($net)
    }
    if {[dict exists $::new_registers $inst]} {
        set ::copied($net) [new_register $inst]
        return $::copied($net)
    }
    set master $::patched_master($inst)
    if {[cell_function $master $pin] eq ""} {
        if {![info exists ::routed_inst($inst)]} {
            error "eco: register $inst is missing from the routed database"
        }
        set ::copied($net) [[$::routed_inst($inst) findITerm $pin] getNet]
        return $::copied($net)
    }

    # New gate
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [new_name]]
    lappend ::eco_cells $cell
    set output [odb::dbNet_create $block [new_name]]
    [$cell findITerm $pin] connect $output
    set ::copied($net) $output
    dict for {input input_net} $::patched_pins($inst) {
        if {$input eq $pin || [pin_is_output $master $input]} continue
        [$cell findITerm $input] connect [routed_net_for $input_net]
    }
    return $output
}

proc new_name {} {
    return $::eco_prefix[incr ::eco_names]
}

# new_register: a register of the patched netlist that the routed database
# lacks, under its own name and on the scan twin of its flip-flop. Its clock
# and its place in a scan chain are joined once it is placed.
proc new_register {inst} {
    set block [ord::get_db_block]
    if {[info exists ::routed_inst($inst)]} {
        return [[$::routed_inst($inst) findITerm Q] getNet]
    }
    set master $::patched_master($inst)
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco: register $inst ($master) has no scan twin"
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $twin] [escaped $inst]]
    set ::routed_inst($inst) $cell
    lappend ::eco_cells $cell
    lappend ::eco_registers $cell
    set pins $::patched_pins($inst)
    set output_net ""
    dict for {pin net} $pins {
        if {[pin_is_output $master $pin]} {
            set output [odb::dbNet_create $block [escaped $net]]
            [$cell findITerm $pin] connect $output
            set ::copied($net) $output
            if {$pin eq "Q"} {
                set output_net $output
            }
        }
    }
    dict for {pin net} $pins {
        if {[pin_is_output $master $pin]} continue
        if {[clock_pin $master $pin]} {
            dict set ::register_clocks $cell $pin [patched_pattern $net]
        } else {
            [$cell findITerm $pin] connect [routed_net_for $net]
        }
    }
    return $output_net
}

# CLOCK TREE
# pin_timing: the arrival of a clock pin's active edge and its slew, at the
# slow corner
proc pin_timing {term} {
    set pin [[$term getMTerm] getName]
    set sta_pin [get_pins [[$term getInst] getName]/$pin]
    set edge [expr {$pin eq "CLK_N" ? "fall" : "rise"}]
    return [list [get_property $sta_pin arrival_max_$edge] [get_property $sta_pin slew_max]]
}

# clock_sinks: the clock pins of the block's flip-flops, clock gates left
# out, each with its pin_timing
proc clock_sinks {block} {
    set sinks [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master] || ![is_register $master]} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [clock_pin $master [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
                dict set sinks $term [pin_timing $term]
            }
        }
    }
    return $sinks
}

# arrival_spread: the earliest, mean and latest arrival and the worst slew
# of the sinks, or of those of them that terms names
proc arrival_spread {sinks {terms ""}} {
    if {$terms eq ""} {
        set terms [dict keys $sinks]
    }
    set arrivals {}
    set slews {}
    foreach term $terms {
        lassign [dict get $sinks $term] arrival slew
        lappend arrivals $arrival
        lappend slews $slew
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}

# leaf_terms: the flip-flop clock pins of a net of the tree that drives
# nothing else but diodes, and none for a net that also feeds a buffer, an
# inverter or a clock gate of the tree
proc leaf_terms {net sinks} {
    set terms {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[dict exists $sinks $term]} {
            lappend terms $term
        } elseif {![string match *diode* [[[$term getInst] getMaster] getName]]} {
            return {}
        }
    }
    return $terms
}

# CONNECTIONS
# connections: the pins of every signal and clock net, by net name
proc connections {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set names [lmap term [$net getITerms] {
            string cat [[$term getInst] getName] / [[$term getMTerm] getName]
        }]
        dict set pins [$net getName] [lsort [concat $names [lmap port [$net getBTerms] {$port getName}]]]
    }
    return $pins
}

# CHANGES
# changes: frozen cells removed, resized and moved, and cells added. Spare
# cells are frozen cells outside the patch, and any change to one is listed
# apart, so that the report stops on it.
proc changes {block frozen} {
    set counts [dict create added 0 removed {} resized {} moved {} spares {}]
    dict for {name place} $frozen {
        set inst [$block findInst $name]
        set kind ""
        if {$inst eq "NULL"} {
            set kind removed
        } else {
            lassign $place master x y
            if {[[$inst getMaster] getName] ne $master} {
                set kind resized
            } elseif {[$inst getLocation] ne [list $x $y]} {
                set kind moved
            }
        }
        if {$kind eq ""} continue
        if {[string match spare_* $name]} {
            dict lappend counts spares "$name ($kind)"
            continue
        }
        dict lappend counts $kind $name
        if {$kind eq "resized" && [$inst getLocation] ne [list $x $y]} {
            dict lappend counts moved $name
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $frozen [$inst getName]]} {
            dict incr counts added
        }
    }
    return $counts
}

# report_changes: the counts, and every frozen cell that was resized or
# moved, by name
proc report_changes {counts when} {
    puts "eco: $when: cells added [dict get $counts added], removed [llength [dict get $counts removed]],\
        resized [llength [dict get $counts resized]], moved [llength [dict get $counts moved]]"
    foreach kind {removed resized moved} {
        foreach name [dict get $counts $kind] {
            puts "eco: $kind $name"
        }
    }
    set unsized [lsort [lmap name [dict get $counts moved] {
        expr {$name in [dict get $counts resized] ? [continue] : $name}
    }]]
    if {[llength $unsized]} {
        error "eco: frozen cells moved that were not resized: $unsized"
    }
    if {[llength [dict get $counts spares]]} {
        error "eco: spare cells changed: [join [dict get $counts spares] {, }]"
    }
}
