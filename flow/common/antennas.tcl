# ANTENNAS BY SIGN-OFF'S RULE
# The layout tool's check_antennas credits a driver's diffusion on nets where
# sign-off's check does not, so its repair can leave a net that sign-off
# fails. The routed wires are judged by sign-off's check instead, in the
# open tool that ANTENNA_JUDGE names, and each gate pin that it finds gets a
# diode beside it and its net routed again, until none is left.

# judged_antennas: the routed wires judged by sign-off's rule; returns a list
# of {net instance pin} for each gate pin in violation
proc judged_antennas {tag} {
    if {![info exists ::env(ANTENNA_JUDGE)]} {
        error "antennas: ANTENNA_JUDGE is not set"
    }
    set def $::env(REPORT_DIR)/antenna_$tag.def
    set report $::env(REPORT_DIR)/antenna_$tag.rpt
    set log $::env(REPORT_DIR)/antenna_$tag.log
    file delete -force $report $report.count
    write_def $def
    set ::env(ANTENNA_DEF) $def
    set ::env(ANTENNA_REPORT) $report
    if {[catch {exec {*}$::env(ANTENNA_JUDGE) flow/common/antenna_judge.tcl >& $log}]} {
        error "antennas: sign-off's check did not run on $def (see $log)"
    }
    if {![file exists $report.count]} {
        error "antennas: sign-off's check wrote no count (see $log)"
    }
    set file [open $report.count]
    set count [string trim [read $file]]
    close $file
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set pins {}
    set nets {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst name]} {
            set pin [list $net $inst $name]
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$pin eq ""} {
                error "antennas: a violation with no pin in $report"
            }
            if {$pin ni $pins} {
                lappend pins $pin
            }
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    if {[llength $nets] != $count} {
        error "antennas: $report gives $count nets in violation, [llength $nets] of them read"
    }
    file delete $def
    puts "antennas ($tag): $count nets and [llength $pins] pins in violation by sign-off's rule"
    foreach pin $pins {
        puts "antennas ($tag):   [join $pin { }]"
    }
    return $pins
}

# judged_diode_spot: a place beside a gate pin; outside the outline of a
# macro or partition whose pin it is, by diode_offset
proc judged_diode_spot {block inst term} {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set offset [expr {round($::diode_offset * [$block getDbUnitsPerMicron])}]
        set outline [$inst getBBox]
        set sides [list \
            [expr {$x - [$outline xMin]}] west \
            [expr {[$outline xMax] - $x}] east \
            [expr {$y - [$outline yMin]}] south \
            [expr {[$outline yMax] - $y}] north]
        set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
        switch $side {
            west  { set x [expr {[$outline xMin] - $offset}] }
            east  { set x [expr {[$outline xMax] + $offset}] }
            south { set y [expr {[$outline yMin] - $offset}] }
            north { set y [expr {[$outline yMax] + $offset}] }
        }
    }
    return [list $x $y]
}

# repair_judged_antennas: judge, and while sign-off's rule finds a pin,
# put a diode beside each such pin, legalise only the diodes, route their
# nets again and judge once more; fails if a pin is left after the rounds
proc repair_judged_antennas {tag rounds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_cell]
    set pins [judged_antennas ${tag}_0]
    for {set round 1} {[llength $pins] && $round <= $rounds} {incr round} {
        global_route -start_incremental
        set nets {}
        set diodes {}
        foreach pin $pins {
            lassign $pin name inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "antennas: no instance $inst_name in the design"
            }
            set term [$inst findITerm $term_name]
            set net [$block findNet $name]
            if {$term eq "NULL" || $net eq "NULL" || [$term getNet] ne $net} {
                error "antennas: $inst_name/$term_name is not on net $name"
            }
            set diode [odb::dbInst_create $block $master "judged_diode_${tag}_${round}_[llength $diodes]"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation {*}[judged_diode_spot $block $inst $term]
            $diode setPlacementStatus PLACED
            lappend diodes $diode
            dict set nets $name $net
        }
        # Only the diodes move: every other cell keeps its place.
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst in $diodes || ![$inst isPlaced] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            lappend locked $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        detailed_placement
        foreach {inst status} $locked {
            $inst setPlacementStatus $status
        }
        global_connect
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "antennas ($tag): round $round, [llength $diodes] diodes, [dict size $nets] nets routed again"
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORT_DIR)/antenna_${tag}_drc.rpt -or_seed $::route_seed -verbose 1
        set pins [judged_antennas ${tag}_$round]
    }
    if {[llength $pins]} {
        error "antennas ($tag): [llength $pins] pins still in violation by sign-off's rule after $rounds rounds"
    }
}
