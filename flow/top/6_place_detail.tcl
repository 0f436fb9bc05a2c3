source flow/common/open.tcl

set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARE CELLS
# Held where they stand, since repair places cells again to shorten wires and
# the spares' only wires are their ties.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

source flow/common/save.tcl
