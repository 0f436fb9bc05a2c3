source flow/common/open.tcl

set report $::env(REPORT)
set corner $::env(CORNER)
estimate_parasitics -placement

# SUMMARY
set out [open $report w]
puts $out "corner $corner, placed, wires estimated from placement, ideal clocks"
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
            lappend nets [$output getNet]
        }
    }
}
set out [open $report a]
puts $out "scan_en reaches $enables scan enables through $buffers buffers, at most $widest pins a net"
close $out

# SCAN CHAINS
# Every chain must run from its input to its output port without a fork,
# through an even number of inverters; a broken chain stops the report.
source flow/common/scan.tcl
set out [open $report a]
foreach bit [concat $core_chains $fabric_chains] {
    lassign [trace_chain "$scan_input\[$bit\]"] flops end inversions
    if {$end ne "$scan_output\[$bit\]" || $inversions % 2} {
        error "scan: chain $bit ends at $end with $inversions inversions"
    }
    puts $out "scan chain $bit: $flops flops from $scan_input\[$bit\] to $end"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "psc_engine"} continue
    regexp {(\d+)$} [$inst getName] -> index
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
        set bit [expr {$index * $partition_chains + $chain}]
        lassign [trace_chain "$scan_input\[$bit\]"] flops end inversions
        set out_net [[$inst findITerm "$scan_output\[$chain\]"] getNet]
        set ends [chain_ends $out_net]
        lassign [lindex $ends 0] kind port
        if {$end ne "[$inst getName]/$scan_input\[$chain\]" || [llength $ends] != 1 || $kind ne "port"
                || [$port getName] ne "$scan_output\[$bit\]"} {
            error "scan: partition chain $bit of [$inst getName] is not joined to its ports"
        }
    }
}
puts $out "scan chains of the partitions: $partition_chains each, joined to their ports"
close $out

# PATHS
# The worst paths of each group, then those through the partitions' and
# SRAMs' pins, where the budgets of the partition meet the top's wires.
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
foreach pins {u_engine*/pix_* u_engine*/desc_* u_engine*/entry_* u_engine*/fb_* u_engine*/done_* u_engine*/rst_n} {
    set out [open $report a]
    puts $out "\nworst setup paths through $pins"
    close $out
    report_checks -path_delay max -through [get_pins $pins] -group_path_count 2 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
