source flow/common/open.tcl

estimate_parasitics -placement

# PORTS
buffer_ports -inputs -outputs

# DESIGN RULES
# Slew, capacitance and fanout first, which also builds the scan_en tree.
repair_design

# SETUP
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

source flow/common/save.tcl
