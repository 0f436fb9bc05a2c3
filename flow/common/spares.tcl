# SPARE CELLS
# Clusters of spare cells on a grid over the placed logic, so that a late
# functional fix can be made in metal and vias alone. The level's settings
# give the grid pitch and the cluster contents:
#   spare_pitch         um between grid lines
#   spare_min_cells     placed cells that a grid square without a register
#                       needs to get a cluster
#   spare_gates         gate masters of a cluster; an element of two names
#                       alternates between them from cluster to cluster
#   spare_tie           tie cell of a cluster, which ties every spare input
#   spare_flop          scan flop with asynchronous reset
#   spare_domains       clocks whose registers get spare flops
#   spare_fabric        clock of which a minimum of spare flops must lie
#                       within spare_reach of the unit spare_fabric_unit
#   spare_fabric_min    that minimum (empty spare_fabric: none)
#   spare_unit_clusters clusters that must lie within spare_reach of that
#                       unit; more are added at its centre
#   spare_reach         um, the distance that a cluster serves
#   spare_reset_excluded registers whose reset a spare flop never takes
#
# Spare gates, tie cells and tie nets are named spare_* and set dont_touch,
# with their inputs tied and their outputs open. Spare flops are left free for
# the tree builder: each takes the root net of its domain's clock, the reset
# net and scan enable of the nearest register of that domain, and D tied low,
# and the stitching that follows puts it in that domain's nearest chain.
# A cluster's flops are one for each domain whose registers lie in its grid
# square, so a square where both domains meet gets one of each.
#
# The inserted mix is kept on the block as the property spare_mix, which the
# final stage compares with the spare cells that are left, kind by kind: the
# repairs may size a spare flop up, since it drives a link of its chain.

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        return 0
    }
    set name [$master getName]
    if {[regexp {__(tap|fill|decap|diode)} $name]} {
        return 0
    }
    return [expr {![string match spare_* [$inst getName]]}]
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare_registers: the placed scan flops of each domain, as a dict from
# clock to a list of {inst x y}
proc spare_registers {block domains} {
    set registers [dict create]
    foreach clock $domains {
        set found {}
        foreach cell [all_registers -clock $clock -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
            lappend found [list $inst {*}[spare_centre $inst]]
        }
        dict set registers $clock $found
    }
    return $registers
}

proc spare_nearest {entries x y} {
    set best ""
    set best_distance 0
    foreach entry $entries {
        lassign $entry inst ex ey
        set d [expr {hypot($ex - $x, $ey - $y)}]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

# spare_row: the row nearest to a point, which may lie off the rows where
# the placer left a cell in a notch or over a macro, with the point's x
# brought into the row
proc spare_row {block x y} {
    set best ""
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set d [expr {hypot($dx, [$box yMin] - $y)}]
        if {$best eq "" || $d < $best_distance} {
            set best $row
            set best_distance $d
        }
    }
    return $best
}

# spare_start: a site-aligned x in the row near x, with room for the cluster
proc spare_start {row x width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}
}

proc spare_create {block master name x y orient} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no cell $master in the library"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "spares: $name exists already"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# spare_squares: squares along a side, a last one under half the pitch left out
proc spare_squares {length pitch} {
    set count [expr {$length / $pitch}]
    if {$length - $count * $pitch >= $pitch / 2} {
        incr count
    }
    return [expr {max(1, $count)}]
}

proc spare_key {core pitch columns rows x y} {
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
    return $column,$row
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($::spare_pitch * $dbu)}]
    set core [$block getCoreArea]

    # THE PLACED LOGIC, BY GRID SQUARE
    # Cells go by their centres. A last column or row narrower than half the
    # pitch joins the one before it.
    set columns [spare_squares [expr {[$core xMax] - [$core xMin]}] $pitch]
    set rows [spare_squares [expr {[$core yMax] - [$core yMin]}] $pitch]
    array set members {}
    foreach inst [$block getInsts] {
        if {![spare_is_logic $inst] || ![$inst isPlaced]} continue
        lassign [spare_centre $inst] x y
        set key [spare_key $core $pitch $columns $rows $x $y]
        lappend members($key) [list $x $y]
    }
    set registers [spare_registers $block $::spare_domains]

    # Each register's grid square, by domain.
    array set square_domains {}
    array set square_registers {}
    dict for {clock entries} $registers {
        foreach entry $entries {
            lassign $entry inst x y
            set key [spare_key $core $pitch $columns $rows $x $y]
            if {![info exists square_domains($key)] || $clock ni $square_domains($key)} {
                lappend square_domains($key) $clock
            }
            lappend square_registers($key) [list $x $y]
        }
    }

    set enable_net [$block findNet $::scan_enable]
    if {$enable_net eq "NULL"} {
        error "spares: no scan enable net $::scan_enable"
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set clusters 0
    set mix [dict create]
    set flops_of [dict create]
    set keys [lsort -dictionary [array names members]]
    foreach key $keys {
        # A square with a register gets a cluster at the centre of its
        # registers' bounding box, which lies within half the square's
        # diagonal of each of them, and one with logic alone at the centre of
        # its logic if it has enough.
        if {[info exists square_registers($key)]} {
            set points $square_registers($key)
        } elseif {[llength $members($key)] >= $::spare_min_cells} {
            set points $members($key)
        } else {
            continue
        }
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set domains {}
        if {[info exists square_domains($key)]} {
            set domains $square_domains($key)
        }
        if {![llength $domains]} {
            # A square with logic but no register takes the domain of the
            # nearest register.
            set best ""
            set best_distance 0
            dict for {clock entries} $registers {
                set near [spare_nearest $entries $cx $cy]
                if {$near eq ""} continue
                lassign [spare_centre $near] nx ny
                set d [expr {hypot($nx - $cx, $ny - $cy)}]
                if {$best eq "" || $d < $best_distance} {
                    set best $clock
                    set best_distance $d
                }
            }
            set domains [list $best]
        }
        spare_cluster $block [format c%03d $clusters] $cx $cy $domains $registers $enable_net $site_width mix flops_of
        incr clusters
    }

    # FABRIC FLOPS NEAR THEIR UNIT
    if {$::spare_fabric ne ""} {
        set unit_boxes {}
        foreach entry [dict get $registers $::spare_fabric] {
            lassign $entry inst x y
            if {[string match "$::spare_fabric_unit.*" [$inst getName]]} {
                lappend unit_boxes [list $x $y]
            }
        }
        if {![llength $unit_boxes]} {
            error "spares: no $::spare_fabric register in $::spare_fabric_unit"
        }
        set reach [expr {$::spare_reach * $dbu}]
        set sx 0
        set sy 0
        foreach point $unit_boxes {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        set cx [expr {$sx / [llength $unit_boxes]}]
        set cy [expr {$sy / [llength $unit_boxes]}]
        set extra 0
        while {[llength [spare_fabric_near $block $unit_boxes $reach]] < $::spare_fabric_min
               || [llength [spare_clusters_near $block $unit_boxes $reach]] < $::spare_unit_clusters} {
            # One more cluster with a fabric flop at the unit's registers'
            # centre, three rows above the one before it.
            spare_cluster $block [format c%03d $clusters] $cx [expr {$cy + $extra * 3 * 2720}] [list $::spare_fabric] \
                $registers $enable_net $site_width mix flops_of
            incr clusters
            incr extra
            if {$extra > 8} {
                error "spares: no $::spare_fabric_min $::spare_fabric spare flops or $::spare_unit_clusters clusters within reach of $::spare_fabric_unit"
            }
        }
        puts "spares: [llength [spare_fabric_near $block $unit_boxes $reach]] $::spare_fabric spare flops and [llength [spare_clusters_near $block $unit_boxes $reach]] clusters within $::spare_reach um of $::spare_fabric_unit's registers ($extra clusters added at its centre)"
    }

    global_connect
    set text {}
    dict for {master count} $mix {
        lappend text $master $count
    }
    odb::dbStringProperty_create $block spare_mix [lsort -stride 2 $text]
    set total [tcl::mathop::+ 0 {*}[dict values $mix]]
    puts "spares: $clusters clusters at a pitch of $::spare_pitch um, $total cells"
    foreach {master count} [lsort -stride 2 $text] {
        puts "spares:   $master $count"
    }
    dict for {clock count} $flops_of {
        puts "spares:   flops on $clock: $count"
    }
}

# spare_fabric_near: the fabric spare flops within reach of any of the
# unit's registers
proc spare_fabric_near {block points reach} {
    set near {}
    foreach inst [$block getInsts] {
        if {![string match spare_*_ff_$::spare_fabric* [$inst getName]]} continue
        lassign [spare_centre $inst] x y
        foreach point $points {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                lappend near [$inst getName]
                break
            }
        }
    }
    return $near
}

# spare_clusters_near: the clusters with a tie cell within reach of any of
# the unit's registers
proc spare_clusters_near {block points reach} {
    set near {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(c[0-9]+)_tie$} [$inst getName] -> cluster]} continue
        lassign [spare_centre $inst] x y
        foreach point $points {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                lappend near $cluster
                break
            }
        }
    }
    return $near
}

# spare_tie_nets: a cluster's tie cell and its low and high nets
proc spare_tie_nets {block name x y orient} {
    set tie [spare_create $block $::spare_tie spare_${name}_tie $x $y $orient]
    set low [odb::dbNet_create $block spare_${name}_lo]
    set high [odb::dbNet_create $block spare_${name}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    return [list $tie $low $high]
}

proc spare_cluster {block name cx cy domains registers enable_net site_width mix_var flops_var} {
    upvar $mix_var mix
    upvar $flops_var flops_of
    set row [spare_row $block $cx $cy]
    if {$row eq ""} {
        error "spares: no row under cluster $name at $cx $cy"
    }
    set box [$row getBBox]
    set y [$box yMin]
    set orient [$row getOrient]
    set width 0
    foreach master [concat $::spare_tie [lmap choice $::spare_gates { lindex $choice 0 }] [lrepeat [llength $domains] $::spare_flop]] {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set flops_width [expr {[llength $domains] * [[[ord::get_db] findMaster $::spare_flop] getWidth]}]

    # Where the grid check measures registers to the spare flops of their own
    # domain, the flops stand first, across the cluster's centre.
    set flops_centred [expr {[info exists ::spare_flops_centred] && $::spare_flops_centred}]
    set flops {}
    if {$flops_centred} {
        set x [spare_start $row [expr {$cx - $flops_width / 2}] $width]
        foreach clock $domains {
            lappend flops [spare_flop_at $block ${name}_ff_$clock $x $y $orient $clock $registers $enable_net ""]
            set x [expr {$x + [[[ord::get_db] findMaster $::spare_flop] getWidth]}]
            dict incr mix $::spare_flop
            dict incr flops_of $clock
        }
    } else {
        set x [spare_start $row $cx $width]
    }
    lassign [spare_tie_nets $block $name $x $y $orient] tie low high
    foreach flop $flops {
        [$flop findITerm D] connect $low
    }
    dict incr mix $::spare_tie
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    set index [scan [string range $name 1 end] %d]
    set count 0
    foreach choice $::spare_gates {
        set master [lindex $choice [expr {$index % [llength $choice]}]]
        set kind [regsub {^sky130_fd_sc_hd__} $master {}]
        set inst [spare_create $block $master spare_${name}_${kind}_$count $x $y $orient]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                $term connect $low
            }
        }
        $inst setDoNotTouch 1
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        dict incr mix $master
        incr count
    }
    if {!$flops_centred} {
        foreach clock $domains {
            spare_flop_at $block ${name}_ff_$clock $x $y $orient $clock $registers $enable_net $low
            set x [expr {$x + [[[ord::get_db] findMaster $::spare_flop] getWidth]}]
            dict incr mix $::spare_flop
            dict incr flops_of $clock
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

proc spare_flop_at {block name x y orient clock registers enable_net low} {
    set flop [spare_create $block $::spare_flop spare_$name $x $y $orient]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spares: no clock port $clock"
    }
    [$flop findITerm CLK] connect [$port getNet]
    # The reset of the nearest register of the domain that has one, reset
    # synchronizers left out, since their reset is the raw one.
    set with_reset [lmap entry [dict get $registers $clock] {
        set inst [lindex $entry 0]
        if {[$inst findITerm RESET_B] ne "NULL" && ![matches_any [$inst getName] $::spare_reset_excluded]} { set entry } else continue
    }]
    set near [spare_nearest $with_reset $x $y]
    if {$near eq ""} {
        error "spares: no $clock register with a reset for $name"
    }
    [$flop findITerm RESET_B] connect [[$near findITerm RESET_B] getNet]
    if {$low ne ""} {
        [$flop findITerm D] connect $low
    }
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm SCD] connect $enable_net
    return $flop
}

# spare_kinds: counts by master name less its drive strength, sorted
proc spare_kinds {counts} {
    set kinds [dict create]
    dict for {master count} $counts {
        dict incr kinds [regsub {_[0-9]+$} $master {}] $count
    }
    set list {}
    foreach kind [lsort [dict keys $kinds]] {
        lappend list $kind [dict get $kinds $kind]
    }
    return $list
}

# report_spares: the spare cells left in the block by master, against the
# mix that the insertion recorded; a difference stops the stage.
proc report_spares {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block spare_mix]
    if {$property eq "NULL"} {
        error "spares: the block has no record of inserted spare cells"
    }
    set inserted [$property getValue]
    set found [dict create]
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        dict incr found [$master getName]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts "spares: [tcl::mathop::+ 0 {*}[dict values $found]] spare cells, [format %.1f $area] um2"
    foreach master [lsort [dict keys $found]] {
        puts "spares:   $master [dict get $found $master]"
    }
    set left [spare_kinds $found]
    set expected [spare_kinds $inserted]
    if {$left ne $expected} {
        error "spares: the spare cells left by kind ($left) differ from those inserted ($expected)"
    }
    puts "spares: count and mix equal those inserted"
}

# link_spare_flops: each spare flop joins its domain's chains behind the
# nearest rising-edge flop of its domain that has a successor in a chain,
# after which every chain of this level is traced and its length reported.
proc link_spare_flops {domains chain_inputs} {
    set block [ord::get_db_block]
    set enable_net [$block findNet $::scan_enable]
    set candidates [dict create]
    foreach clock $domains {
        set found {}
        foreach inst [clock_flops $clock] {
            if {[string match spare_* [$inst getName]] || [falling_edge $inst]} continue
            lappend found [list $inst {*}[spare_centre $inst]]
        }
        dict set candidates $clock $found
    }
    set linked 0
    foreach flop [$block getInsts] {
        if {![regexp {^spare_.*_ff_(\w+)$} [$flop getName] -> clock]} continue
        if {[[$flop findITerm SCD] getNet] ne $enable_net} continue
        lassign [spare_centre $flop] x y
        set best ""
        set best_distance 0
        foreach entry [dict get $candidates $clock] {
            lassign $entry inst ex ey
            set d [expr {abs($ex - $x) + abs($ey - $y)}]
            if {$best ne "" && $d >= $best_distance} continue
            if {[spare_successor [[$inst findITerm Q] getNet]] eq ""} continue
            set best $inst
            set best_distance $d
        }
        if {$best eq ""} {
            error "spares: no chain of $clock for [$flop getName]"
        }
        set link [[$best findITerm Q] getNet]
        set next [spare_successor $link]
        set out [odb::dbNet_create $block "scan_q_[$flop getName]"]
        $next disconnect
        $next connect $out
        [$flop findITerm Q] connect $out
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $link
        incr linked
    }
    puts "spares: $linked spare flops joined the chains"
    foreach port $chain_inputs {
        lassign [trace_chain $port] flops end inversions
        if {[regexp {\[(\d+)\]$} $port -> bit]} {
            puts "scan: chain $bit has $flops flops and ends at $end, spare flops included"
        }
    }
}

# spare_successor: the chain's next pin on a flop's output net, a scan input
# or the scan output buffer's input
proc spare_successor {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set pin [[$term getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_buffer_* [[$term getInst] getName]])} {
            return $term
        }
    }
    return ""
}
