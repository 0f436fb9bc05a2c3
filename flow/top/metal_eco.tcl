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
# Each cell of the patch takes a free spare of its kind. A spare's input on an
# existing net adds wire to a driver that was sized for the net as routed,
# and most of those drivers and all spare gates are of the smallest size, so
# the spares are chosen to keep each net short: every net of the patch costs
# the length of its spanning tree (for an existing net, only what the patch
# adds to it),
# weighted by its driver's strength, and the cells are first put on the
# nearest spare to what they connect to, then moved or swapped one at a time
# while the total cost falls. The patch may pin any of its cells to a spare
# (metal_spares), which the stage then keeps.
set free {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend free $inst
    }
}
proc kind_of {inst} {
    regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] {}
}

# weight: wire on a net costs more the weaker its driver, roughly as the
# driver's output resistance: by the cell's function, over its size
proc weight {master} {
    set cell [regsub {^sky130_fd_sc_hd__} $master {}]
    if {![regexp {^([a-z0-9]+?)_([0-9]+)$} $cell -> function size]} {
        return 1.0
    }
    switch -regexp -- $function {
        {^(xor|xnor)}                      { set base 5.0 }
        {^(nor|nand4)}                     { set base 4.5 }
        {^(a[0-9]+oi|o[0-9]+ai)}           { set base 4.0 }
        {^(nand3|sdf|df)}                  { set base 3.8 }
        {^(and|or)}                        { set base 2.4 }
        {^(nand2|mux)}                     { set base 2.0 }
        {^(buf|clkbuf)}                    { set base 1.9 }
        default                            { set base 1.6 }
    }
    # A size-0 cell (and2_0, o21ai_0) drives about half as hard as size 1.
    expr {$base / max($size, 0.5)}
}

# stretch: a net's slew grows faster than its length, as the wire's own
# resistance adds to its driver's, so long nets cost more than their length
set stretch_length 50.0
proc stretch {length} {
    set um [expr {$length / double($::dbu)}]
    expr {$length * (1.0 + $um / $::stretch_length)}
}

# An existing net's driver was sized for its own loads alone, so what the
# patch adds to it weighs more than a new net of the same driver.
set existing_weight 2.0

# The patch's cells, their kinds and the spares each may take.
set patch_cells {}
set patch_kind [dict create]
foreach {name d} $metal_flops {
    lappend patch_cells $name
    dict set patch_kind $name {sdfrtp spare_*_ff_hclk}
}
foreach {name kind pins} $metal_gates {
    lappend patch_cells $name
    dict set patch_kind $name [list $kind spare_*]
}
# A cell that the patch pins to a spare (metal_spares) has that one alone.
if {![info exists metal_spares]} {
    set metal_spares {}
}
foreach name [dict keys $metal_spares] {
    if {$name ni $patch_cells} {
        error "metal: spare given for $name, which is no cell of the patch"
    }
}
set candidates [dict create]
foreach name $patch_cells {
    lassign [dict get $patch_kind $name] kind pattern
    set list {}
    foreach inst $free {
        if {[dict exists $metal_spares $name] && [$inst getName] ne [dict get $metal_spares $name]} continue
        if {[string match $pattern [$inst getName]] && [kind_of $inst] eq $kind} {
            lappend list $inst
        }
    }
    if {![llength $list]} {
        if {[dict exists $metal_spares $name]} {
            error "metal: [dict get $metal_spares $name] is no free spare $kind for $name"
        }
        error "metal: no free spare $kind"
    }
    dict set candidates $name $list
}
set pinned [dict values $metal_spares]
if {[llength [lsort -unique $pinned]] != [llength $pinned]} {
    error "metal: a spare is given to two cells"
}

# The nets of the patch as seen by the cost: for each, the fixed points of
# the existing pins, the patch cells on it, and its weight.
set cost_nets [dict create]
proc net_add {key name} {
    if {![dict exists $::cost_nets $key]} {
        dict set ::cost_nets $key [dict create fixed {} cells {} weight 1.0 drive 1.0]
    }
    dict with ::cost_nets $key {
        if {$name ni $cells} { lappend cells $name }
    }
}
proc net_fixed {key ref} {
    if {[dict exists $::cost_nets $key] && [llength [dict get $::cost_nets $key fixed]]} return
    if {$ref eq "tie:high"} return
    if {![regexp {^(reg|in|out):} $ref] && [string first / $ref] < 0} return
    set points {}
    set weight 1.0
    if {[regexp {^(reg|in|out):} $ref] || [string first / $ref] >= 0} {
        set net [find_net [ord::get_db_block] $ref]
        foreach term [$net getITerms] {
            if {[dict exists $::moving $term]} continue
            lappend points [spare_centre [$term getInst]]
            if {[$term isOutputSignal]} {
                set weight [weight [[[$term getInst] getMaster] getName]]
            }
        }
    }
    dict set ::cost_nets $key fixed $points
    dict set ::cost_nets $key weight [expr {$::existing_weight * $weight}]
    dict set ::cost_nets $key drive $weight
}
# The pins that the patch moves leave their nets.
set moving [dict create]
foreach {ref name} $metal_reconnect {
    set term [expr {[regexp {^out:(.+)$} $ref -> port] ? [port_buffer $block $port A] : [find_term $block $ref]}]
    dict set moving $term $name
}
foreach {name d} $metal_flops {
    net_add $d $name
    net_fixed $d $d
    net_add $name $name
    # A spare flop's output already carries its scan chain on.
    dict set cost_nets $name weight [expr {$existing_weight * [weight $spare_flop]}]
    dict set cost_nets $name drive [weight $spare_flop]
}
foreach {name kind pins} $metal_gates {
    net_add $name $name
    foreach {pin ref} $pins {
        if {$ref eq "tie:high"} continue
        net_add $ref $name
        net_fixed $ref $ref
    }
}
dict for {term name} $moving {
    if {![dict exists $cost_nets $name]} continue
    dict with cost_nets $name {
        lappend fixed [spare_centre [$term getInst]]
    }
}
# The weight of a new net is its spare driver's.
foreach {name kind pins} $metal_gates {
    set master [[lindex [dict get $candidates $name] 0] getMaster]
    dict set cost_nets $name weight [weight [$master getName]]
    dict set cost_nets $name drive [weight [$master getName]]
}

proc box_of {points} {
    if {![llength $points]} { return {} }
    lassign [lindex $points 0] x0 y0
    set x1 $x0; set y1 $y0
    foreach p $points {
        lassign $p x y
        if {$x < $x0} { set x0 $x }
        if {$x > $x1} { set x1 $x }
        if {$y < $y0} { set y0 $y }
        if {$y > $y1} { set y1 $y }
    }
    list $x0 $y0 $x1 $y1
}
proc half_perimeter {points} {
    if {[llength $points] < 2} { return 0 }
    lassign [box_of $points] x0 y0 x1 y1
    expr {($x1 - $x0) + ($y1 - $y0)}
}
# spanning: the length of the shortest rectilinear tree on the points
# through the points alone (Prim), an estimate of routed wire
proc spanning {points} {
    set n [llength $points]
    if {$n < 2} { return 0 }
    set reach [lrepeat $n Inf]
    set done [lrepeat $n 0]
    lset reach 0 0
    set total 0
    for {set k 0} {$k < $n} {incr k} {
        set best -1
        for {set i 0} {$i < $n} {incr i} {
            if {[lindex $done $i]} continue
            if {$best < 0 || [lindex $reach $i] < [lindex $reach $best]} { set best $i }
        }
        lset done $best 1
        set total [expr {$total + [lindex $reach $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $n} {incr i} {
            if {[lindex $done $i]} continue
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $bx) + abs($y - $by)}]
            if {$d < [lindex $reach $i]} { lset reach $i $d }
        }
    }
    return $total
}
# over: how far a net's weighted length lies over the budget that keeps its
# slew at the slow corner well inside the limit. The weights and the budget
# were fitted to the extracted slews of the nets of run M4: about 0.12 ns
# plus 0.0019 ns per weighted um, so 150 weighted um for about 0.40 ns.
set slew_budget 150.0
set over_cost 50.0
proc over {weight length} {
    set excess [expr {$weight * $length / double($::dbu) - $::slew_budget}]
    expr {$excess > 0 ? $excess * $excess / $::slew_budget * $::dbu : 0.0}
}
proc net_cost {key} {
    set net [dict get $::cost_nets $key]
    set fixed [dict get $net fixed]
    set points $fixed
    foreach name [dict get $net cells] {
        lappend points [dict get $::place $name]
    }
    set length [spanning $points]
    set base [dict get $net base]
    set weight [dict get $net weight]
    set drive [dict get $net drive]
    expr {$weight * ([stretch $length] - [stretch $base])
          + $::over_cost * ([over $drive $length] - [over $drive $base])}
}
set cell_nets [dict create]
dict for {key net} $cost_nets {
    foreach name [dict get $net cells] {
        dict lappend cell_nets $name $key
    }
}
proc cell_cost {names} {
    set keys {}
    foreach name $names {
        foreach key [dict get $::cell_nets $name] {
            if {$key ni $keys} { lappend keys $key }
        }
    }
    set total 0.0
    foreach key $keys {
        set total [expr {$total + [net_cost $key]}]
    }
    return $total
}
proc total_cost {} {
    set total 0.0
    foreach key [dict keys $::cost_nets] {
        set total [expr {$total + [net_cost $key]}]
    }
    return $total
}

# The wire that an existing net keeps without the patch's pins.
dict for {key net} $cost_nets {
    dict set cost_nets $key base [spanning [dict get $net fixed]]
}

# First choice: the nearest free spare to the centre of the cell's fixed
# points, in the patch's order; a cell with none takes the anchor.
set chosen [dict create]
set taken [dict create]
set place [dict create]
foreach name $patch_cells {
    set points {}
    foreach key [dict get $cell_nets $name] {
        lappend points {*}[dict get $cost_nets $key fixed]
    }
    if {[llength $points]} {
        set sx 0; set sy 0
        foreach p $points {
            set sx [expr {$sx + [lindex $p 0]}]
            set sy [expr {$sy + [lindex $p 1]}]
        }
        set target [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    } else {
        set target $anchor
    }
    set best ""
    foreach inst [dict get $candidates $name] {
        if {[dict exists $taken [$inst getName]]} continue
        lassign [spare_centre $inst] x y
        set d [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$best eq "" || $d < $best_d} {
            set best $inst
            set best_d $d
        }
    }
    if {$best eq ""} {
        error "metal: no free spare for $name"
    }
    dict set chosen $name $best
    dict set taken [$best getName] $name
    dict set place $name [spare_centre $best]
}
set first_cost [total_cost]

# Moves and swaps while the cost falls.
for {set pass 1} {$pass <= 50} {incr pass} {
    set improved 0
    foreach name $patch_cells {
        set here [dict get $chosen $name]
        set best_gain 0.0
        set best ""
        foreach inst [dict get $candidates $name] {
            if {$inst eq $here} continue
            set other [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
            set names [expr {$other eq "" ? [list $name] : [list $name $other]}]
            set cost_before [cell_cost $names]
            dict set place $name [spare_centre $inst]
            if {$other ne ""} {
                dict set place $other [spare_centre $here]
            }
            set gain [expr {$cost_before - [cell_cost $names]}]
            dict set place $name [spare_centre $here]
            if {$other ne ""} {
                dict set place $other [spare_centre $inst]
            }
            if {$gain > $best_gain + 1e-6} {
                set best_gain $gain
                set best [list $inst $other]
            }
        }
        if {$best ne ""} {
            lassign $best inst other
            dict unset taken [$here getName]
            if {$other ne ""} {
                dict set chosen $other $here
                dict set taken [$here getName] $other
                dict set place $other [spare_centre $here]
            }
            dict set chosen $name $inst
            dict set taken [$inst getName] $name
            dict set place $name [spare_centre $inst]
            set improved 1
        }
    }
    if {!$improved} break
}
puts "metal: weighted wire of the patch [format %.1f [expr {$first_cost / $dbu}]] um at the first choice, [format %.1f [expr {[total_cost] / $dbu}]] um after [expr {$pass - 1}] passes of moves and swaps"
foreach name $patch_cells {
    set inst [dict get $chosen $name]
    set free [lsearch -all -inline -not -exact $free $inst]
    lassign [spare_centre $inst] x y
    puts "metal:   $name on [$inst getName] at [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] um"
}
proc take_spare {name} {
    dict get $::chosen $name
}

# The nets of the patch first, so that gates can read one another. A used
# spare flop keeps its output net, which carries its chain on.
set used [dict create]
set flop_nets [dict create]
foreach {name d} $metal_flops {
    set flop [take_spare $name]
    dict set used $name $flop
    dict set flop_nets $name [[$flop findITerm Q] getNet]
}
foreach {name kind pins} $metal_gates {
    dict set used $name [take_spare $name]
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

# REACH OF THE SPARE FLOPS
# Each spare flop that the patch takes must lie within the spares' reach
# (spare_reach, the distance that the grid keeps every register within) of
# the gate that drives its D and of each of the patch's cells that reads it,
# measured between cell centres along x and y. The scan chain on its output
# does not count, since the chain was stitched at placement. METAL_FLOP_REACH sets
# another bound, for the fault run that shows the check failing.
set flop_reach [expr {[info exists ::env(METAL_FLOP_REACH)] ? $::env(METAL_FLOP_REACH) : $spare_reach}]
set patch_insts [dict values $used]
set far {}
foreach {name d} $metal_flops {
    set flop [dict get $used $name]
    lassign [spare_centre $flop] fx fy
    set links {}
    set driver [[[$flop findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "metal: the D of $name has no driver"
    }
    lappend links "D from" [$driver getInst]
    foreach term [[[$flop findITerm Q] getNet] getITerms] {
        if {[$term isOutputSignal] || [$term getInst] ni $patch_insts} continue
        if {[[$term getMTerm] getName] eq "SCD"} continue
        lappend links "Q to" [$term getInst]
    }
    set farthest 0
    foreach {role inst} $links {
        lassign [spare_centre $inst] x y
        set distance [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_link "$role [$inst getName]"
        }
        if {$distance > $flop_reach} {
            lappend far "$name ($role [$inst getName], [format %.1f $distance] um)"
        }
    }
    puts "metal: $name on [$flop getName], farthest link [format %.1f $farthest] um, $farthest_link"
}
if {[llength $far]} {
    error "metal: spare flops farther than [format %.1f $flop_reach] um from their logic: [join $far {; }]"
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

# SLEW AND LOAD
# The patch's new wires load small drivers, so the stage extracts the routed
# wires with the kit's maximum RC rules at the slow corner and fails on any
# pin over its slew, load or fanout limit. Cells cannot be resized here, so a
# miss means the patch or the choice of spares must change.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(REPORT_DIR)/metal.spef
read_spef $::env(REPORT_DIR)/metal.spef
with_output_to_variable violators {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set worst 0.0
set worst_pin ""
set slews [dict create]
dict for {name net} $touched {
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
        error "metal: the timer has no net $name"
    }
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        set slew [get_property $pin slew_max]
        dict set slews [get_full_name $pin] $slew
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $slews]
foreach {pin slew} [lrange $ranked 0 15] {
    puts "metal:   [format %.3f $slew] ns at $pin"
}
puts "metal: largest slew on the touched nets at the slow corner [format %.3f $worst] ns, at $worst_pin"
if {[string trim $violators] ne ""} {
    puts $violators
    error "metal: pins over their slew, load or fanout limits after the change"
}

# SPARES LEFT
report_spares
set after [where $block]
if {$after ne $before} {
    error "metal: routing changed cells"
}

write_verilog -remove_cells $netlist_skip_cells $::env(NETLIST_OUT)

source flow/common/save.tcl
