set hold_report $out_dir/sram_hold.txt
if {![info exists ::env(SRAM_HOLD_AIM)] || ![string is double -strict $::env(SRAM_HOLD_AIM)]} {
    error "sram read hold: no aim in SRAM_HOLD_AIM"
}
set aim $::env(SRAM_HOLD_AIM)

# SETUP ROOM
# Worst setup slack through each output on the half-cycle read, before the
# outputs become startpoints, so that a proposed delay can be weighed.
set outputs {}
set unloaded 0
foreach cell [get_cells -hier -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {![regexp {/dout(\d+)\[\d+\]$} [get_full_name $pin] -> port]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unloaded
            continue
        }
        lappend outputs [list $pin [get_pins [get_full_name $cell]/clk$port]]
    }
}
if {![llength $outputs]} {
    error "sram read hold: no SRAM output with a load"
}
set setup_room {}
foreach item $outputs {
    set pin [lindex $item 0]
    set ends [find_timing_paths -through $pin -path_delay max]
    set room -
    if {[llength $ends]} {
        set room [format %.3f [get_property [lindex $ends 0] slack]]
    }
    dict set setup_room [get_full_name $pin] $room
}

# RISING-EDGE LAUNCH
# The Liberty launches read data from the falling edge, so the timer never
# checks hold against the rising edge, after which the macro starts its next
# access and its outputs may change at once. Each output with a load is made
# a startpoint of its own, launched by the rising edge as it arrives at the
# macro's clock pin, with no clock-to-output time. One command is given for
# each clock pin because the timer updates after every one.
set launched {}
foreach item $outputs {
    dict lappend launched [get_full_name [lindex $item 1]] [lindex $item 0]
}
dict for {clock_pin pins} $launched {
    set clocks [get_property [get_pins $clock_pin] clocks]
    if {[llength $clocks] != 1} {
        error "sram read hold: $clock_pin has [llength $clocks] clocks"
    }
    set_input_delay -min 0.0 -clock [lindex $clocks 0] -reference_pin [get_pins $clock_pin] $pins
}

# clock_points: report text; {pin time} of the clock path at its start, in order
proc clock_points {text} {
    set points {}
    foreach line [split $text \n] {
        if {[string match "*input external delay*" $line] || [string match "*clock uncertainty*" $line]} break
        if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> time name]} {
            lappend points $name $time
        }
    }
    return $points
}

# The timer gives these paths no clock reconvergence credit, because their
# launch is a reference pin and not a clock path. The credit is taken from the
# path's own report: the late minus the early arrival at the last pin that the
# launch and capture clock paths share.
proc reconvergence_credit {from to} {
    with_output_to_variable text {
        report_checks -path_delay min -from $from -to $to -format full_clock_expanded -digits 6
    }
    set parts [regexp -all -inline -indices -line {^\s+[\d.]+\s+[\d.]+\s+clock \S+ \(rise edge\)} $text]
    if {[llength $parts] != 2} {
        error "sram read hold: no launch and capture clock in the path from [get_full_name $from]"
    }
    set capture_start [lindex $parts 1 0]
    set launch [clock_points [string range $text 0 $capture_start-1]]
    set capture [clock_points [string range $text $capture_start end]]
    set credit 0.0
    foreach {launch_pin launch_time} $launch {capture_pin capture_time} $capture {
        if {$launch_pin ne $capture_pin} break
        set credit [expr {$capture_time - $launch_time}]
    }
    return $credit
}

# SLACK
set rows {}
set worst ""
set failing {}
foreach item $outputs {
    lassign $item pin clock_pin
    set name [get_full_name $pin]
    set ends [find_timing_paths -from $pin -path_delay min -group_path_count 100 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "sram read hold: no timed path from $name"
    }
    set pin_worst ""
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set raw [get_property $end slack]
        set credit [reconvergence_credit $pin $endpoint]
        set slack [expr {$raw + $credit}]
        if {$pin_worst eq "" || $slack < [lindex $pin_worst 0]} {
            set pin_worst [list $slack $raw $credit [get_full_name $endpoint]]
        }
    }
    lassign $pin_worst slack raw credit endpoint
    lappend rows [list $name $endpoint [format %.3f $raw] [format %.3f $credit] [format %.3f $slack] \
        [dict get $setup_room $name]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name $endpoint]
    }
    if {$slack < $aim} {
        lappend failing [list $name $endpoint $slack [dict get $setup_room $name]]
    }
}

# REPORT
set file [open $hold_report w]
puts $file "sram read hold, corner $corner: launch at the rising edge at the macro's clock pin, no clock-to-output, ns"
puts $file [format "%-34s %-52s %7s %7s %7s %7s" output "capture pin" timer credit slack "setup"]
foreach row [lsort -real -index 4 $rows] {
    puts $file [format "%-34s %-52s %7s %7s %7s %7s" {*}$row]
}
puts $file ""
foreach item $failing {
    lassign $item name endpoint slack room
    # Round the delay up to 10 ps, with the hold uncertainty already inside.
    set delay [expr {ceil(($aim - $slack) * 100.0) / 100.0}]
    puts $file [format "fix: %s misses the aim of %.3f ns by %.3f ns at %s; add %.2f ns of delay between it and %s (setup room %s ns here)" \
        $name $aim [expr {$aim - $slack}] $corner $delay $endpoint $room]
}
set macros [llength [lsort -unique [lmap item $outputs { lindex [split [get_full_name [lindex $item 0]] /] 0 }]]]
puts $file [format "sram read hold: %-13s %d outputs of %d macros (%d without a load), worst slack %.3f at %s to %s, %d under the aim of %.3f ns, %s" \
    $corner [llength $outputs] $macros $unloaded {*}$worst [llength $failing] $aim \
    [expr {[llength $failing] ? "FAILS" : "passes"}]]
close $file
