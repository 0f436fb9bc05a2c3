# Reads the flat design as scripts/flat_timing.tcl does, then measures each
# pixel SRAM's read clock against its partition's registers.
set corner $::env(CORNER)
set report $::env(REPORT)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier psc
read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITIONS) {
    read_spef -path $instance $::env(ENGINE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# ARRIVALS
# Early and late rising edge, derates in, at each clock pin.
proc arrival {pin kind} {
    set value [get_property $pin arrival_${kind}_rise]
    if {![string is double -strict $value]} {
        error "pixel skew: no $kind arrival at [get_full_name $pin]"
    }
    return $value
}

proc group_figures {pins} {
    set earliest ""
    set latest ""
    set sum 0.0
    foreach pin $pins {
        set early [arrival $pin min]
        set late [arrival $pin max]
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    list $earliest [expr {$sum / [llength $pins]}] $latest
}

# PER PARTITION
# window: the partition's mean register arrival less the SRAM's early read
# clock, which is the -min window of the partition's SDC. skew: the latest
# capture register less the SRAM's early read clock.
set file [open $report w]
puts $file "pixel read clock, corner $corner, rising edge, ns"
puts $file [format "%-10s %8s %8s %8s %8s %8s %8s" partition sram_clk mean capture_early capture_late window skew]
set worst_window ""
set worst_skew ""
foreach instance $::env(PARTITIONS) {
    regexp {(\d+)$} $instance -> index
    set sram_pin [get_pins u_pix_sram$index.u_macro/clk1]
    set sram_early [arrival $sram_pin min]
    set registers [get_pins -quiet $instance/*/CLK]
    set captures [get_pins -quiet $instance/pix_rdata*/CLK]
    if {![llength $registers] || ![llength $captures]} {
        error "pixel skew: no registers or no pix_rdata registers in $instance"
    }
    lassign [group_figures $registers] - mean -
    lassign [group_figures $captures] capture_early - capture_late
    set window [expr {$mean - $sram_early}]
    set skew [expr {$capture_late - $sram_early}]
    if {$worst_window eq "" || $window > $worst_window} { set worst_window $window }
    if {$worst_skew eq "" || $skew > $worst_skew} { set worst_skew $skew }
    puts $file [format "%-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $instance $sram_early $mean $capture_early $capture_late $window $skew]
}
puts $file [format "worst window %.3f ns, worst skew %.3f ns" $worst_window $worst_skew]
close $file
