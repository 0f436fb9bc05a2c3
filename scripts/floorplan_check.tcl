# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[info exists ::env(DEF_IN)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    if {[info exists ::env(MACRO_LEFS)]} {
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }
    read_def $::env(DEF_IN)
} else {
    read_db $::env(DB_IN)
}
source $::env(CONFIG)
read_sdc $::env(SDC)
source flow/common/scan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level $::env(LEVEL)

# RESULTS
set results {}
set failures 0
proc target {name pass figure} {
    lappend ::results [format "%-5s %-22s %s" [expr {$pass ? "ok" : "FAIL"}] $name $figure]
    if {!$pass} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

proc rect_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_um {object} {
    set box [$object getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc near {a b {tolerance 0.01}} {
    expr {abs($a - $b) <= $tolerance}
}

proc ports {pattern} {
    lmap term [$::block getBTerms] { if {[string match $pattern [$term getName]]} { set term } else continue }
}

proc macros {} {
    lmap inst [$::block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }
}

lassign [rect_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

# ROUTING LAYERS
# A DEF carries no routing layers, so a run on one holds the settings alone.
proc check_layers {expected} {
    lassign [split $expected -] low high
    if {[info exists ::env(DEF_IN)]} {
        target "routing layers" [expr {$::signal_layers eq $expected}] \
            "database not read (DEF), settings $::signal_layers, target $expected"
        return
    }
    set min [$::tech findRoutingLayer [$::block getMinRoutingLayer]]
    set max [$::tech findRoutingLayer [$::block getMaxRoutingLayer]]
    set min [expr {$min eq "NULL" ? "none" : [$min getName]}]
    set max [expr {$max eq "NULL" ? "none" : [$max getName]}]
    target "routing layers" [expr {$min eq $low && $max eq $high && $::signal_layers eq $expected}] \
        "database $min to $max, settings $::signal_layers, target $expected"
}

# SCAN CHAINS
# Walks a chain from a scan input port to the port or partition pin it ends
# at, and returns the flops on the way.
proc chain_walk {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set flops {}
    set parity 0
    while 1 {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            return [list $flops "fork or dead end after [llength $flops] flops"]
        }
        lassign [lindex $ends 0] kind object inversions
        set parity [expr {($parity + $inversions) % 2}]
        if {$parity && $kind ne "flop"} {
            return [list $flops "inverted after [llength $flops] flops"]
        }
        switch $kind {
            flop {
                lappend flops $object
                set net [[$object findITerm Q] getNet]
            }
            port {
                return [list $flops [$object getName]]
            }
            block {
                return [list $flops "[[$object getInst] getName]/[[$object getMTerm] getName]"]
            }
        }
    }
}

# The scan flops of each chain bit, checked to end at the matching output.
proc check_chains {bits} {
    set total 0
    set lengths {}
    set bad {}
    foreach bit $bits {
        lassign [chain_walk "scan_in\[$bit\]"] flops end
        set ::chain_flops($bit) $flops
        lappend lengths [llength $flops]
        incr total [llength $flops]
        if {$end ne "scan_out\[$bit\]" || [llength $flops] == 0} {
            lappend bad "$bit ends at $end"
        }
    }
    set all [llength [scan_flops $::block]]
    list $total $all $lengths $bad
}

# PARTITION
if {$level eq "engine"} {
    # Starting utilization: the synthesized netlist's cells over the core.
    set synth_area 0.0
    set channel [open $::env(SYNTH_NETLIST)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "floorplan check: no cell $name in the libraries"
            }
            set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $channel
    lassign [rect_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
    set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
    set utilization [expr {100.0 * $synth_area / $core_area}]
    target "start utilization" [expr {abs($utilization - 50.0) <= 1.0}] \
        [format "%.1f%% (%.0f of %.0f um2), target 50%%" $utilization $synth_area $core_area]

    set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
    target "outline aspect" [expr {abs($aspect - 1.5) <= 0.02}] \
        [format "%.3f:1 (%.1f x %.1f um), target 1.5:1" $aspect [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]

    set north 0
    set south 0
    set astray {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lassign [box_um $term] x1 y1 x2 y2
        if {[string match pix_* [$term getName]]} {
            if {[near $y2 $die_y2]} { incr north } else { lappend astray [$term getName] }
        } else {
            if {[near $y1 $die_y1]} { incr south } else { lappend astray [$term getName] }
        }
    }
    target "pin sides" [expr {[llength $astray] == 0}] \
        "$north pix_ pins north, $south pins south, [llength $astray] elsewhere [lrange $astray 0 4]"

    check_layers met1-met4

    lassign [check_chains {0 1 2 3}] total all lengths bad
    target "scan chains" [expr {[llength $bad] == 0 && $total == $all && $scan_chains == 4}] \
        "4 chains of $lengths flops, $total of $all scan flops, [join $bad {, }]"
}

# TOP
if {$level eq "top"} {
    set H $die_height
    set W [expr {2 * $H}]

    # L outline
    set points [lsort [lmap point [[$block getDieAreaPolygon] getPoints] {
        format "%.3f %.3f" [um [lindex $point 0]] [um [lindex $point 1]]
    }]]
    set expected [lsort [lmap point [list {0 0} [list 0 $H] [list $H $H] [list $H [expr {$H / 2}]] \
        [list $W [expr {$H / 2}]] [list $W 0]] { format "%.3f %.3f" {*}$point }]]
    target "L outline" [expr {$points eq $expected}] \
        "[llength $points] corners, die $die_x2 x $die_y2 um, H $H um"

    set inside {}
    foreach inst [$block getInsts] {
        lassign [box_um $inst] x1 y1 x2 y2
        if {$x2 > $H + 0.001 && $y2 > $H / 2 + 0.001} {
            lappend inside [$inst getName]
        }
    }
    target "notch empty" [expr {[llength $inside] == 0}] \
        "[llength $inside] cells or macros in the notch [lrange $inside 0 4]"

    # Couples: partitions side by side at one height, each under its SRAM
    # Each partition's pixel SRAM is the nearest one above it that overlaps
    # it in x, and it must carry the partition's number.
    proc pixel_sram {engine} {
        lassign [box_um $engine] x1 y1 x2 y2
        set best NULL
        set best_y 1e9
        foreach inst [macros] {
            if {![string match sky130_sram_2kbyte* [[$inst getMaster] getName]]} continue
            lassign [box_um $inst] sx1 sy1 sx2 sy2
            if {$sx2 > $x1 && $sx1 < $x2 && $sy1 >= $y2 && $sy1 < $best_y} {
                set best $inst
                set best_y $sy1
            }
        }
        if {$best ne "NULL" && [regsub {^u_engine(\d+)$} [$engine getName] {u_pix_sram\1} name]
                && ![string match $name* [$best getName]]} {
            return NULL
        }
        return $best
    }
    set orient_names {R0 N MX FS MY FN R180 S R90 W MXR90 FW R270 E MYR90 FE none none}
    set engines [lmap inst [macros] { if {[[$inst getMaster] getName] eq "psc_engine"} { set inst } else continue }]
    set orients {}
    set orient_ok [expr {[llength $engines] == 4}]
    set gaps {}
    set gap_ok 1
    set rows [dict create]
    foreach engine $engines {
        dict lappend rows [[$engine getBBox] yMin] $engine
    }
    dict for {y couple} $rows {
        set couple [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $couple]
        if {[llength $couple] != 2} {
            set orient_ok 0
            set gap_ok 0
            lappend orients "[llength $couple] partitions at y [um $y]"
            continue
        }
        lassign $couple left right
        foreach engine $couple want {R0 MY} sram_want {MX R180} {
            set sram [pixel_sram $engine]
            set sram_orient [expr {$sram eq "NULL" ? "none" : [$sram getOrient]}]
            lappend orients "[$engine getName] [dict get $::orient_names [$engine getOrient]] SRAM [dict get $::orient_names $sram_orient]"
            if {[$engine getOrient] ne $want || $sram_orient ne $sram_want} {
                set orient_ok 0
            }
        }
        set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
        lappend gaps [format "%s-%s %.3f um" [$left getName] [$right getName] $gap]
        if {$gap > 40.0 + 0.001 || $gap <= 0} {
            set gap_ok 0
        }
    }
    target "macro orientations" $orient_ok "[join $orients {, }], target left N over FS, right FN under S"
    target "partition channels" $gap_ok "[join $gaps {, }], target at most 40 um"

    # The notch's pins stand up to 1 um inside its edge, which the router
    # takes for wide metal and keeps its wide spacing from.
    set astray {}
    set counts {}
    foreach {pattern side} {spoke_* west fb_* south ahb_* notch irq notch hclk notch hresetn notch} {
        set count 0
        foreach term [ports $pattern] {
            lassign [box_um $term] x1 y1 x2 y2
            switch $side {
                west { set on [near $x1 0] }
                south { set on [near $y1 0] }
                notch { set on [expr {[near $x2 $H 1.0] && $x2 <= $H && $y1 >= $H / 2 && $y2 <= $H}] }
            }
            if {$on} { incr count } else { lappend astray [$term getName] }
        }
        lappend counts "$count $pattern $side"
    }
    target "pin sides" [expr {[llength $astray] == 0}] \
        "[join $counts {, }], [llength $astray] astray [lrange $astray 0 4]"

    check_layers met1-met5

    set soft 0
    set hard 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { incr soft } else { incr hard }
    }
    target "keep-outs" [expr {$soft > 0}] "$soft soft and $hard hard placement blockages"

    # Halos: no standard cell nearer a macro than the floorplan's halo
    set closest 1e9
    set closest_cell ""
    set boxes [lmap inst [macros] { box_um $inst }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_um $inst] x1 y1 x2 y2
        foreach box $boxes {
            lassign $box mx1 my1 mx2 my2
            set dx [expr {max($mx1 - $x2, $x1 - $mx2, 0.0)}]
            set dy [expr {max($my1 - $y2, $y1 - $my2, 0.0)}]
            set d [expr {max($dx, $dy)}]
            if {$d < $closest} {
                set closest $d
                set closest_cell [$inst getName]
            }
        }
    }
    target "macro halos" [expr {$closest >= $halo - 0.001}] \
        [format "nearest cell %.2f um from a macro (%s), halo %.1f um" $closest $closest_cell $halo]

    # Top chains on one clock each, partition chains straight through
    set core [clock_flops $core_clock]
    set fabric [clock_flops $fabric_clock]
    set core_ids [dict create]
    foreach flop $core { dict set core_ids [$flop getId] 1 }
    set fabric_ids [dict create]
    foreach flop $fabric { dict set fabric_ids [$flop getId] 1 }
    lassign [check_chains [concat $core_chains $fabric_chains]] total all lengths bad
    set mixed {}
    foreach bit [concat $core_chains $fabric_chains] {
        set own [expr {$bit in $fabric_chains ? $fabric_ids : $core_ids}]
        set other [expr {$bit in $fabric_chains ? $core_ids : $fabric_ids}]
        foreach flop $chain_flops($bit) {
            if {![dict exists $own [$flop getId]] || [dict exists $other [$flop getId]]} {
                lappend mixed "$bit: [$flop getName]"
            }
        }
    }
    set chain_count [llength [concat $core_chains $fabric_chains]]
    target "top scan chains" [expr {[llength $bad] == 0 && $total == $all && $chain_count == 5 && [llength $mixed] == 0}] \
        "$chain_count chains of $lengths flops, $total of $all scan flops, [llength $mixed] on the other clock [lrange $mixed 0 2] [join $bad {, }]"

    set through 0
    set broken {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lassign [chain_walk "scan_in\[$bit\]"] flops end
        set engine "u_engine[expr {$bit / 4}]"
        set chain [expr {$bit % 4}]
        set out_ends [chain_ends [[[$block findInst $engine] findITerm "scan_out\[$chain\]"] getNet]]
        set out_end [lindex $out_ends 0 1]
        if {[llength $flops] == 0 && $end eq "$engine/scan_in\[$chain\]" && [llength $out_ends] == 1
                && [lindex $out_ends 0 0] eq "port" && [$out_end getName] eq "scan_out\[$bit\]"} {
            incr through
        } else {
            lappend broken $bit
        }
    }
    target "partition chains" [expr {$through == 16}] "$through of 16 pass straight to the ports, broken: $broken"
}

# SUMMARY
set report [open $::env(REPORT) w]
foreach line $results {
    puts $line
    puts $report $line
}
set verdict [expr {$failures ? "$failures of [llength $results] targets missed" : "all [llength $results] targets met"}]
puts "floorplan check: $verdict"
puts $report "floorplan check: $verdict"
close $report
if {$failures || [llength $results] == 0} {
    exit 1
}
