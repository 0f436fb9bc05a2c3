source flow/common/open.tcl
source flow/common/spares.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# SPARE CELLS
# Every spare cell that was inserted is still there, by master.
report_spares

# NETLIST
write_verilog -remove_cells $netlist_skip_cells $::env(NETLIST_OUT)

source flow/common/save.tcl
