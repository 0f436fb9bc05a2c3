# ANTENNA CHECK
# Sign-off runs check_antennas in the open tool, and the layout tool's own
# check credits a driver's diffusion on nets where that one does not, so the
# flow is judged here by the open tool on the routed DEF.
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    if {[info exists ::env(MACRO_LEFS)]} {
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }
    read_def $::env(ANTENNA_DEF)
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        incr wired [expr {[$net getWire] ne "NULL"}]
    }
    if {!$wired} {
        error "no routed net in $::env(ANTENNA_DEF)"
    }
    set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
    set out [open $::env(ANTENNA_REPORT).count w]
    puts $out $count
    close $out
    puts "antenna judge: $count nets in violation"
} message]} {
    puts "antenna judge: error: $message"
    exit 1
}
