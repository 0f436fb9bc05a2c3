# Failing setup endpoints of a routed level, by class, at the slow corner.
source flow/common/open.tcl

set report $::env(REPORT)
set level $::env(LEVEL)
if {[info exists ::env(RC_RULES)]} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $report.spef
    read_spef $report.spef
} else {
    estimate_parasitics -placement
}

# CLASSES
proc port_name {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return $name
    }
    return ""
}

proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return $name
}

proc path_class {level start end} {
    set start_port [port_name $start]
    set end_port [port_name $end]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$level eq "engine"} {
        if {[string match pix_dout1* $start_port]} { return "partition half-cycle read" }
        if {$start_port ne "" || $end_port ne ""} { return "partition ports" }
        return "partition internal, [unit_of $end_name]"
    }
    if {[string match fb_* $start_port] || [string match fb_* $end_port]} { return "frame-buffer port" }
    if {$start_port ne "" || $end_port ne ""} { return "other top ports" }
    if {[string match u_engine*/* $start_name] || [string match u_engine*/* $end_name]} { return "partition ports at the top" }
    return "top internal, [unit_of $end_name]"
}

# FAILING ENDPOINTS
set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
set classes {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [path_class $level $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack [get_full_name $start] [get_full_name $end]]
    }
    lassign [dict get $classes $class] count worst worst_start worst_end
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_start [get_full_name $start]
        set worst_end [get_full_name $end]
    }
    dict set classes $class [list $count $worst $worst_start $worst_end]
}

set out [open $report w]
puts $out "failing setup endpoints at $::env(CORNER), [llength $paths] in all"
puts $out [format "%-40s %6s %8s  %s" class paths worst "worst path"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst worst_start worst_end
    puts $out [format "%-40s %6d %8.3f  %s -> %s" $class $count $worst $worst_start $worst_end]
}

# FRAME-BUFFER PORT
# The ready and valid inputs, failing or not.
if {$level eq "top"} {
    foreach port {fb_req_ready fb_rsp_valid} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
        if {$path eq ""} {
            error "timing classes: no path from $port"
        }
        puts $out [format "worst from %-12s %8.3f  -> %s" $port [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $report.paths
