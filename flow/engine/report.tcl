source flow/common/open.tcl

set report $::env(REPORT)
set corner $::env(CORNER)
if {[info exists ::env(RC_RULES)]} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $report.spef
    read_spef $report.spef
    set state "routed, wires extracted, clocks propagated"
} else {
    estimate_parasitics -placement
    set state "placed, wires estimated from placement, ideal clocks"
}

# SUMMARY
set out [open $report w]
puts $out "corner $corner, $state"
close $out
report_design_area >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# SCAN ENABLE
# The port must drive a buffer tree, not the flops.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set enables 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout [llength [$net getITerms]]
    if {$fanout > $widest} {
        set widest $fanout
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[[$term getMTerm] getName] eq "SCE"} {
            incr enables
        } elseif {[regexp {__(clk)?(buf|inv)_\d+$} [[[$term getInst] getMaster] getName]]} {
            incr buffers
            set inst [$term getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set out [open $report a]
puts $out "scan_en reaches $enables scan enables through $buffers buffers, at most $widest pins a net"
close $out

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
