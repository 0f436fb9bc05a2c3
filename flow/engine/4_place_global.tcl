source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set_placement_padding -masters $padded_cells -left 1 -right 1
set block [ord::get_db_block]
set_placement_padding -masters $spread_cells -left $spread_padding -right $spread_padding

# FIRST PLACEMENT
# A quick placement gives the flops their places for stitching.
global_placement -density $place_density {*}[layout_placement_options $place_seed]

# SPARE CELLS
# Clusters on a grid over the logic as the first placement left it, before
# the chains are stitched, so that each spare flop joins its domain's
# nearest chain. They hold their places through the timing-driven
# placement and are legalized with the rest.
insert_spares
set spares [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { set inst } else continue }]
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_input $scan_output $scan_output_buffer $scan_not_last

# Stitching adds the scan_out buffers, whose supply pins need the grid's nets
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density {*}[layout_placement_options $place_seed]
foreach inst $spares {
    $inst setPlacementStatus PLACED
}

source flow/common/save.tcl
