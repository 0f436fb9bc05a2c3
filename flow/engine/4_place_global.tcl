source flow/common/open.tcl
source flow/common/scan.tcl

set_placement_padding -masters $padded_cells -left 1 -right 1
set_placement_padding -masters $spread_cells -left $spread_padding -right $spread_padding

# FIRST PLACEMENT
# A quick placement gives the flops their places for stitching.
global_placement -density $place_density {*}[layout_placement_options $place_seed]

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_input $scan_output $scan_output_buffer $scan_not_last

# Stitching adds the scan_out buffers, whose supply pins need the grid's nets
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density {*}[layout_placement_options $place_seed]

source flow/common/save.tcl
