source flow/common/open.tcl
source flow/common/spares.tcl
source $::env(METAL_PATCH)

# METAL-ONLY CHANGE ON THE ROUTED TOP
# The patch reconnects spare cells, tie cells and existing nets; no cell is
# added, removed, resized or moved. Only the nets whose pins changed lose
# their wires and are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
    string map {\\ ""} $name
}

# where: every instance's master, place and orientation
proc where {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [where $block]

# REGISTERS BY NAME
array set register {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [plain_name [$inst getName]] -> name]} {
        set register($name) $inst
    }
}

proc find_term {block ref} {
    if {[regexp {^reg:(.+)/(\w+)$} $ref -> name pin]} {
        if {![info exists ::register($name)]} {
            error "metal: no register $name"
        }
        set term [$::register($name) findITerm $pin]
    } elseif {[regexp {^out:(.+)$} $ref -> port]} {
        set term [port_buffer $block $port A]
    } elseif {[regexp {^(.+)/(\w+)$} $ref -> name pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "metal: no cell $name"
        }
        set term [$inst findITerm $pin]
    } else {
        error "metal: $ref names no pin"
    }
    if {$term eq "NULL"} {
        error "metal: no pin $ref"
    }
    return $term
}

# port_buffer: the given pin of the buffer at a port
proc port_buffer {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "metal: no port $port"
    }
    set buffers {}
    foreach term [[$bterm getNet] getITerms] {
        lappend buffers [$term getInst]
    }
    if {[llength $buffers] != 1} {
        error "metal: port $port has [llength $buffers] cells on its net, not one buffer"
    }
    return [[lindex $buffers 0] findITerm $pin]
}

proc find_net {block ref {gate ""}} {
    if {$ref eq "tie:high"} {
        if {![regexp {^(spare_c[0-9]+)_} [$gate getName] -> cluster]} {
            error "metal: [$gate getName] is no spare"
        }
        return [$block findNet ${cluster}_hi]
    }
    if {[regexp {^reg:(.+)$} $ref -> name]} {
        if {![info exists ::register($name)]} {
            error "metal: no register $name"
        }
        return [[$::register($name) findITerm Q] getNet]
    }
    if {[regexp {^in:(.+)$} $ref -> port]} {
        return [[port_buffer $block $port X] getNet]
    }
    if {[string first / $ref] >= 0} {
        set net [[find_term $block $ref] getNet]
        if {$net eq "NULL"} {
            error "metal: $ref has no net"
        }
        return $net
    }
    if {[regexp {^out:(.+)$} $ref -> port]} {
        return [[port_buffer $block $port A] getNet]
    }
    if {[dict exists $::flop_nets $ref]} {
        return [dict get $::flop_nets $ref]
    }
    set net [$block findNet $::metal_prefix$ref]
    if {$net eq "NULL"} {
        error "metal: no net $ref in the patch"
    }
    return $net
}

# CELLS OF THE PATCH
# The patch names cells of one routed database; a rebuilt one stops here.
foreach {name kind} $metal_expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no cell $name; the patch was written for another database"
    }
    set found [regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] {}]
    if {$found ne $kind} {
        error "metal: $name is $found, not $kind; the patch was written for another database"
    }
}

# ANCHOR
# The centre of the cells whose pins the patch reads or moves.
set refs [lmap {name ref} $metal_reconnect { set ref }]
foreach {name ref} $metal_flops {
    lappend refs $ref
}
foreach {name kind pins} $metal_gates {
    foreach {pin ref} $pins {
        lappend refs $ref
    }
}
set xs 0
set ys 0
set cells [dict create]
foreach ref $refs {
    if {[regexp {^(reg|in|out):} $ref] || [string first / $ref] >= 0} {
        if {[regexp {^in:(.+)$} $ref -> port]} {
            set inst [[port_buffer $block $port X] getInst]
        } elseif {[regexp {^out:(.+)$} $ref -> port]} {
            set inst [[port_buffer $block $port A] getInst]
        } elseif {[regexp {^reg:([^/]+)} $ref -> name]} {
            set inst $register($name)
        } else {
            set inst [[find_term $block $ref] getInst]
        }
        dict set cells [$inst getName] $inst
    }
}
dict for {name inst} $cells {
    lassign [spare_centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
}
set anchor [list [expr {$xs / [dict size $cells]}] [expr {$ys / [dict size $cells]}]]
puts "metal: anchor at [format %.1f [expr {[lindex $anchor 0] / double($dbu)}]] [format %.1f [expr {[lindex $anchor 1] / double($dbu)}]] um, the centre of the [dict size $cells] cells that the patch reads or moves"

# SPARES
# The nearest free spare of each kind to the anchor, in the patch's order.
set free {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend free $inst
    }
}
proc take_spare {kind pattern} {
    set best ""
    set best_distance 0
    lassign $::anchor ax ay
    foreach inst $::free {
        if {![string match $pattern [$inst getName]]} continue
        if {[regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] {}] ne $kind} continue
        lassign [spare_centre $inst] x y
        set d [expr {hypot($x - $ax, $y - $ay)}]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "metal: no free spare $kind"
    }
    set ::free [lsearch -all -inline -not -exact $::free $best]
    puts "metal:   [$best getName] at [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um"
    return $best
}

# The nets of the patch first, so that gates can read one another. A used
# spare flop keeps its output net, which carries its chain on.
set used [dict create]
set flop_nets [dict create]
foreach {name d} $metal_flops {
    set flop [take_spare sdfrtp spare_*_ff_hclk]
    dict set used $name $flop
    dict set flop_nets $name [[$flop findITerm Q] getNet]
}
foreach {name kind pins} $metal_gates {
    dict set used $name [take_spare $kind spare_*]
    odb::dbNet_create $block $metal_prefix$name
}

# CONNECTIONS
# A used spare leaves its tie net. Tie nets and used spares are dont_touch,
# which the connection steps refuse, so they are released for the edit and
# held again after it.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc reconnect {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
        $term disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $held
    touch $net
}

foreach {name d} $metal_flops {
    set flop [dict get $used $name]
    reconnect [$flop findITerm D] [find_net $block $d]
    touch [[$flop findITerm Q] getNet]
    puts "metal: $name is [$flop getName]"
}
foreach {name kind pins} $metal_gates {
    set gate [dict get $used $name]
    $gate setDoNotTouch 0
    foreach {pin ref} $pins {
        set term [$gate findITerm $pin]
        if {$term eq "NULL"} {
            error "metal: [$gate getName] has no pin $pin"
        }
        reconnect $term [find_net $block $ref $gate]
    }
    set outputs [lmap term [$gate getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
    reconnect [lindex $outputs 0] [find_net $block $name]
    $gate setDoNotTouch 1
    puts "metal: $name is [$gate getName]"
}
foreach {ref name} $metal_reconnect {
    if {[regexp {^out:(.+)$} $ref -> port]} {
        set term [port_buffer $block $port A]
    } else {
        set term [find_term $block $ref]
    }
    reconnect $term [find_net $block $name]
    puts "metal: $ref now on $name"
}

# Every net of the patch has one driver and a load.
set names [concat [dict keys $metal_flops] [lmap {name kind pins} $metal_gates { set name }]]
foreach name $names {
    set net [find_net $block $name]
    set drivers [llength [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]]
    set loads [expr {[llength [$net getITerms]] - $drivers + [llength [$net getBTerms]]}]
    if {$drivers != 1 || $loads < 1} {
        error "metal: net $name has $drivers drivers and $loads loads"
    }
}

# CELLS UNCHANGED
set after [where $block]
if {$after ne $before} {
    error "metal: cells were added, removed, resized or moved"
}
puts "metal: [dict size $used] spare cells used, [dict size $touched] nets touched, no cell added, removed, resized or moved"

# ROUTE
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/metal_drc.rpt -or_seed $route_seed -verbose 1

# Diodes would add cells, so an antenna fault is not repaired here and stops
# the stage.
set antennas [check_antennas]
if {$antennas} {
    error "metal: $antennas antenna faults on the rerouted nets"
}

# SPARES LEFT
report_spares
set after [where $block]
if {$after ne $before} {
    error "metal: routing changed cells"
}

write_verilog -remove_cells $netlist_skip_cells $::env(NETLIST_OUT)

source flow/common/save.tcl
