set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set partitions $::env(PARTITIONS)
file mkdir $out_dir
set summary $out_dir/summary.txt
file delete -force $summary $out_dir/paths.txt $out_dir/latency.txt $out_dir/sram_hold.txt

# LIBRARIES
# Cells and SRAMs only. The partition must not come in as its timing view.
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# DESIGN
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier psc
foreach instance $partitions {
    set leaves [llength [get_cells -quiet $instance/*]]
    if {$leaves == 0} {
        error "flat timing: $instance has no cells of its own; the partition was not linked from its netlist"
    }
}

# PARASITICS
# Each level's own extraction, the partition's once for every copy.
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach instance $::env(PARTITIONS) {
        read_spef -path $instance $::env(ENGINE_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
# The wires are read before the SDC, because its port budgets count from the
# registers' mean clock arrival. The top's file is read again afterwards,
# because the timer keeps the port loads of set_load apart from the wires
# read before it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# ANNOTATION
# A driver without parasitics is allowed only where its pin has no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    error "flat timing: no count of unannotated drivers in the annotation report"
}

# SLACK
proc report_value {command pattern} {
    with_output_to_variable text { {*}$command }
    if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
        error "flat timing: cannot read '[string trim $text]' from $command"
    }
    return $value
}
set setup_wns [report_value {report_worst_slack -max -digits 3} {^worst slack max (\S+)$}]
set setup_tns [report_value {report_tns -max -digits 3} {^tns max (\S+)$}]
set hold_wns [report_value {report_worst_slack -min -digits 3} {^worst slack min (\S+)$}]
set hold_tns [report_value {report_tns -min -digits 3} {^tns min (\S+)$}]

set paths $out_dir/paths.txt
set file [open $paths w]
puts $file "flat timing, mode $mode, corner $corner, both levels routed, wires extracted, clocks propagated"
close $file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $paths

# LATENCIES
# The rising edge at each clock pin, early and late, in three groups: the
# partitions' registers, the SRAMs' clock pins and the top's registers.
proc latency_group {pins} {
    set earliest ""
    set latest ""
    set sum 0.0
    set count 0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {$count == 0} {
        return [list 0 - - -]
    }
    list $count [format %.3f $earliest] [format %.3f [expr {$sum / $count}]] [format %.3f $latest]
}

set sram_cells [get_cells -hier -filter "ref_name =~ sky130_sram_*"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name =~ clk*"]
set latency_table [list [list clock group pins earliest mean latest]]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set partition_pins {}
    set top_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {^u_engine\d+/} $name]} {
            lappend partition_pins $pin
        } elseif {[get_property [$pin instance] ref_name] ni [lmap cell $sram_cells { get_property $cell ref_name }]} {
            lappend top_pins $pin
        }
    }
    set clocked_srams {}
    foreach pin $sram_clock_pins {
        if {$clock_name in [lmap found [get_property $pin clocks] { get_name $found }]} {
            lappend clocked_srams $pin
        }
    }
    foreach {group pins} [list "partition registers" $partition_pins "SRAM clock pins" $clocked_srams \
        "top registers" $top_pins] {
        if {![llength $pins]} continue
        lappend latency_table [list $clock_name $group {*}[latency_group $pins]]
    }
}
set file [open $out_dir/latency.txt w]
puts $file "clock latency, mode $mode, corner $corner, rising edge at the pin, ns"
foreach row $latency_table {
    puts $file [format "%-6s %-20s %6s %9s %9s %9s" {*}$row]
}
close $file

# VERDICT
set passes [expr {$setup_wns >= 0 && $hold_wns >= 0 && [llength $unannotated] == 0}]
set file [open $summary w]
puts $file [format "flat timing: %-5s %-13s setup wns %7.3f tns %8.3f  hold wns %7.3f tns %8.3f  %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [expr {$passes ? "passes" : "FAILS"}]]
puts $file "drivers without parasitics: $drivers, [llength $unannotated] of them with loads [lrange $unannotated 0 9]"
close $file

# SRAM READ HOLD
if {[info exists ::env(SRAM_HOLD)]} {
    source scripts/sram_hold.tcl
}
