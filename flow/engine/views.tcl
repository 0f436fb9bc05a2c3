source flow/common/open.tcl

set view $::env(VIEW)

# The abstract carries the pins and the met4 supply straps for the top, and
# each input's gate area from the cells behind it. Inputs with no gate yet
# (desc_alarm_level until the late change) get a small stated one, so that
# the top protects their wires before the ECO gives them a gate.
if {[file extension $view] eq ".lef"} {
    write_abstract_lef -bloat_occupied_layers $view.raw
    set file [open $view.raw]
    set lines [split [read $file] \n]
    close $file

    set gated {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s} $line]} {
            dict set gated $pin 1
        }
    }

    set file [open $view w]
    set added 0
    foreach line $lines {
        puts $file $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent] && ![dict exists $gated $pin]} {
            puts $file "${indent}ANTENNAGATEAREA $antenna_gate_area ;"
            incr added
        }
    }
    close $file
    file delete $view.raw
    puts "views: $added input pins without a gate got a gate area of $antenna_gate_area um2"
} else {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef [file rootname $view].spef
    read_spef [file rootname $view].spef
    write_timing_model -library_name psc_engine_$::env(CORNER) -cell_name psc_engine $view
}
