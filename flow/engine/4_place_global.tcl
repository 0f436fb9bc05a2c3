source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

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

# SPARE CELLS
# Clusters on a grid over the logic where the timing-driven placement left
# it, each spare flop behind the nearest flop of its domain in a chain.
insert_spares
set chain_inputs {}
for {set bit 0} {$bit < $scan_chains} {incr bit} {
    lappend chain_inputs "$scan_input\[$bit\]"
}
link_spare_flops $spare_domains $chain_inputs
global_connect

source flow/common/save.tcl
