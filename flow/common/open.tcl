# LIBRARIES
foreach lib $::env(LIBS) {
    read_liberty $lib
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
source $::env(CONFIG)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
read_sdc $::env(SDC)
