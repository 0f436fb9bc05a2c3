source flow/common/open.tcl

set view $::env(VIEW)
estimate_parasitics -placement

# The abstract carries the pins and the met4 supply straps for the top.
if {[file extension $view] eq ".lef"} {
    write_abstract_lef -bloat_occupied_layers $view
} else {
    write_timing_model -library_name psc_engine_$::env(CORNER) -cell_name psc_engine $view
}
