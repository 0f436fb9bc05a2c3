# Usage: gatesyn tools/synth.tcl; all settings come from the environment
# (SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_DONT_USE, SYNTH_OUT, SYNTH_REPORTS, THREADS), as tools/tools.mk sets them.

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting THREADS]

# LIBRARIES
# The slow cells come first and set the units; macros follow.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
read_lef [setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so the
# equivalence and rtl checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set boxes {}
foreach box [setting SYNTH_BLACKBOXES none] {
    if {$box ne "none"} { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_FILES]
link_design $top
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort high

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
report_tns > $reports/synth_tns.txt
write_netlist $netlist
