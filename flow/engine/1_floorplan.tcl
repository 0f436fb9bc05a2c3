source flow/common/open.tcl

# OUTLINE
initialize_floorplan -utilization $core_utilization -aspect_ratio $core_aspect_ratio \
    -core_space $core_margin -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
# Pixel pins face the SRAM to the north; the rest face the top's logic.
set north [lmap port [get_ports $north_pins] { get_full_name $port }]
set south {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $north} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell

source flow/common/save.tcl
