# SCAN FLOPS
# Muxed-D twins of the kit's flip-flops. They keep every pin of the plain
# cell and add SCD (scan data) and SCE (scan enable).
proc scan_twin {name} {
    if {[regexp {^sky130_fd_sc_hd__(df(xtp|xbp|rtp|rbp|rtn|stp|sbp|bbp|bbn))_(\d)$} $name -> kind - size]} {
        return sky130_fd_sc_hd__s${kind}_$size
    }
    return ""
}

proc scan_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "scan: no net $name"
    }
    return $net
}

# Replaces every flip-flop by its scan twin in the same place, with the same
# name, connections and placement group, and ties SCE to the scan enable.
# SCD is tied to the enable too until the chains are stitched, so that no
# input floats.
proc insert_scan_flops {enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_net $block $enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan: no cell $twin in the library"
        }
        set name [$inst getName]
        set flop [odb::dbInst_create $block $master "${name}_scan"]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$term getMTerm] getName]
            set new_term [$flop findITerm $pin]
            if {$new_term eq "NULL"} {
                error "scan: $twin has no pin $pin"
            }
            $new_term connect $net
        }
        set group [$inst getGroup]
        lassign [$inst getLocation] x y
        $flop setOrient [$inst getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        $flop rename $name
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        [$flop findITerm SCE] connect $enable_net
        [$flop findITerm SCD] connect $enable_net
        incr swapped
    }
    global_connect
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {__(df|edf)} $name]} {
            error "scan: [$inst getName] ($name) has no scan twin"
        }
    }
    puts "scan: $swapped flip-flops became scan flops"
    return $swapped
}

# CHAINS
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Orders flops from a start point, always taking the nearest one left.
proc nearest_order {flops start} {
    set left {}
    foreach flop $flops {
        lappend left [list $flop [centre $flop]]
    }
    set order {}
    set here $start
    while {[llength $left]} {
        set best 0
        set best_distance [distance $here [lindex $left 0 1]]
        for {set i 1} {$i < [llength $left]} {incr i} {
            set d [distance $here [lindex $left $i 1]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        lappend order [lindex $left $best 0]
        set here [lindex $left $best 1]
        set left [lreplace $left $best $best]
    }
    return $order
}

proc falling_edge {flop} {
    string match *__sdf*n_* [[$flop getMaster] getName]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Removes a cell that drives nothing, then any driver of its inputs that
# this leaves without loads. The RTL's tie of a scan output goes so.
proc remove_if_unloaded {cell} {
    set drivers {}
    foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$term isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        } else {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
        }
    }
    foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
            $term disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $cell
    foreach driver [lsort -unique $drivers] {
        remove_if_unloaded $driver
    }
}

# The RTL ties the scan outputs low. Drops the tie and returns the port's net.
proc release_output {out_term} {
    set out_net [$out_term getNet]
    foreach term [$out_net getITerms] {
        set cell [$term getInst]
        $term disconnect
        remove_if_unloaded $cell
    }
    return $out_net
}

# Orders the members from the scan input by distance and drives the scan
# output from the last flop through a buffer. Falling-edge flops go first,
# so the chain shifts once a cycle.
proc stitch_chain {block members in_term out_term buffer not_last name} {
    set order [nearest_order $members [centre $in_term]]
    set falling [lmap flop $order { if {[falling_edge $flop]} { set flop } else continue }]
    set rising [lmap flop $order { if {![falling_edge $flop]} { set flop } else continue }]
    set order [concat $falling $rising]

    # Never end on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [matches_any [[lindex $order $end] getName] $not_last]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    }

    set source [$in_term getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $source
        set q [$flop findITerm Q]
        set source [$q getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_q_[$flop getId]"]
            $q connect $source
        }
    }

    set out_net [release_output $out_term]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$name"]
    [$driver findITerm A] connect $source
    [$driver findITerm X] connect $out_net
    set location [centre [lindex $order end]]
    $driver setLocation [lindex $location 0] [lindex $location 1]
    $driver setPlacementStatus PLACED
    puts "scan: chain $name has [llength $order] flops and ends at [[lindex $order end] getName]"
}

# Splits the flops by x into one chain for each bit of the scan ports, of
# equal length within one flop.
proc stitch_chains {flops bits input output buffer not_last} {
    set block [ord::get_db_block]
    set flops [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 0] }]]
    set flops [lmap pair $flops { lindex $pair 0 }]
    set count [llength $flops]
    set chains [llength $bits]
    if {$count < $chains} {
        error "scan: $count flops for $chains chains"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set bit [lindex $bits $chain]
        set in_term [$block findBTerm "$input\[$bit\]"]
        set out_term [$block findBTerm "$output\[$bit\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan: no port $input\[$bit\] or $output\[$bit\]"
        }
        stitch_chain $block [lrange $flops $first $last] $in_term $out_term $buffer $not_last $bit
    }
}

proc stitch_scan_chains {chains input output buffer not_last} {
    set bits {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend bits $chain
    }
    stitch_chains [scan_flops [ord::get_db_block]] $bits $input $output $buffer $not_last
}

# CLOCK DOMAINS
# The scan flops that a clock reaches, through the clock gates too.
proc clock_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# PARTITION CHAINS
# Bits chains*k to chains*k+chains-1 of the scan ports are the chains of
# the partition whose instance name ends in k. Its inputs come straight from
# the RTL; its outputs replace the RTL's ties on the scan output port.
proc connect_partition_chains {master chains input output} {
    set block [ord::get_db_block]
    set connected 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {(\d+)$} [$inst getName] -> index]} {
            error "scan: partition [$inst getName] has no number"
        }
        for {set chain 0} {$chain < $chains} {incr chain} {
            set bit [expr {$index * $chains + $chain}]
            set in_net [[$inst findITerm "$input\[$chain\]"] getNet]
            set port [$block findBTerm "$input\[$bit\]"]
            if {$in_net eq "NULL" || $port eq "NULL" || [$port getNet] ne $in_net} {
                error "scan: [$inst getName]/$input\[$chain\] is not driven by port $input\[$bit\]"
            }
            set term [$inst findITerm "$output\[$chain\]"]
            set old_net [$term getNet]
            set out_net [release_output [$block findBTerm "$output\[$bit\]"]]
            $term disconnect
            $term connect $out_net
            if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
            incr connected
        }
    }
    puts "scan: $connected partition chains joined to the scan ports"
    return $connected
}

# CHAIN TRACE
# Follows a scan path from a net through buffers and inverters, which repair
# may have put in, to what it feeds: the next flop's scan input, a block's
# scan input or a scan output port.
proc chain_ends {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend found [list port $port $inversions]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $term $inversions]
                }
            } elseif {[regexp {__(buf|bufbuf|clkbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master -> kind]} {
                set inverting [string match *inv* $kind]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inversions + $inverting}]]
                    }
                }
            }
        }
    }
    return $found
}

# Walks a chain from its scan input port and returns the flops passed, the
# place it ends and the inversions on the way. A fork or a dead end stops it.
proc trace_chain {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set flops 0
    set inversions 0
    while 1 {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            error "scan: the chain from $port_name forks or ends after $flops flops ([llength $ends] ends)"
        }
        lassign [lindex $ends 0] kind object count
        incr inversions $count
        switch $kind {
            flop {
                incr flops
                set net [[$object findITerm Q] getNet]
            }
            port {
                return [list $flops [$object getName] $inversions]
            }
            block {
                return [list $flops "[[$object getInst] getName]/[[$object getMTerm] getName]" $inversions]
            }
        }
    }
}
