source flow/common/open.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# NETLIST
write_verilog -remove_cells $netlist_skip_cells $::env(NETLIST_OUT)

source flow/common/save.tcl
