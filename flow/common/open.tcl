# LIBRARIES
# LIBS_FAST adds a fast corner beside the slow one, for hold and its limits.
if {[info exists ::env(LIBS_FAST)]} {
    define_corners slow fast
    foreach lib $::env(LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBS_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}

# DESIGN
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    if {[info exists ::env(MACRO_LEFS)]} {
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# SETTINGS
# The layout tool's own options come from its hooks.
source $::env(LAYOUT_HOOKS)
source $::env(CONFIG)
layout_repair_settings
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the SDC finds once clock_tree_built is set.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
