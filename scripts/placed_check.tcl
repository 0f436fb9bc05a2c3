# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(CONFIG)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

proc fail {check text} {
    lappend ::failures "$check: $text"
    puts "check: FAIL $check: $text"
}

proc pass {check text} {
    puts "check: ok $check: $text"
}

# CONSTRAINTS
# Every message printed while the SDC is read counts as a fault, so that a
# pattern that matches nothing stops the check instead of dropping its line.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC)} read_message]
set messages [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^\[(WARNING|ERROR).*$} $messages]
if {$read_error} {
    fail constraints "the SDC stops: $read_message"
} elseif {[llength $warnings]} {
    fail constraints "[llength $warnings] messages while reading the SDC, the first: [lindex $warnings 0]"
} else {
    pass constraints "$::env(SDC) read without a message"
}

# ENDPOINTS
# check_setup returns 1 when it finds no gap.
if {$read_error} {
    fail endpoints "not checked, the SDC was not read"
} elseif {[check_setup -verbose]} {
    pass endpoints "every endpoint and port is timed in mode $::env(SIGNOFF_MODE)"
} else {
    fail endpoints "constraint gaps in mode $::env(SIGNOFF_MODE), listed by check_setup in the log"
}

# MACROS
# A macro must be placed inside the die, on the manufacturing grid and clear
# of every other macro.
set tech [[ord::get_db] getTech]
set grid 1
if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
}
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set bad_macros 0
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail macros "$name is not placed"
        incr bad_macros
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail macros "$name reaches outside the die"
        incr bad_macros
    }
    if {$x % $grid || $y % $grid} {
        fail macros "$name has its origin ($x $y) off the $grid-unit grid"
        incr bad_macros
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {max([$a xMin], [$b xMin]) < min([$a xMax], [$b xMax]) && max([$a yMin], [$b yMin]) < min([$a yMax], [$b yMax])} {
            fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            incr bad_macros
        }
    }
}
if {!$bad_macros} {
    pass macros "[llength $macros] macros, all legal"
}

# SUPPLIES
# Each power pin on the power net and each ground pin on the ground net,
# the well pins included.
set supply_net(POWER) $power_net
set supply_net(GROUND) $ground_net
set dangling {}
set checked 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr checked
        set net [$term getNet]
        set on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$on ne $supply_net($kind)} {
            lappend dangling "[$inst getName]/[[$term getMTerm] getName] on $on"
        }
    }
}
if {[llength $dangling]} {
    fail supplies "[llength $dangling] of $checked supply pins off $power_net and $ground_net, the first: [lrange $dangling 0 4]"
} else {
    pass supplies "$checked supply pins on $power_net and $ground_net"
}

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        fail grid "$net: $message"
    } else {
        pass grid "$net connected"
    }
}

# RESULT
set out [open $::env(REPORT) w]
puts $out "[llength $failures] faults in $::env(DB_IN), mode $::env(SIGNOFF_MODE)"
foreach line $failures {
    puts $out $line
}
close $out
if {[llength $failures]} {
    error "[llength $failures] faults, see $::env(REPORT)"
}
