source flow/common/open.tcl

set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/common/save.tcl
