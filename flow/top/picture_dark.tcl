# Run in the viewer's window. The supply nets are hidden as in picture.tcl,
# and the routing is drawn in dark shades so that highlights and labels
# stand out.
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
foreach {layer colour} {
    li1 #404a28  mcon #303030  met1 #2c4650  via #303030  met2 #5a2838  via2 #303030
    met3 #2c3c5a  via3 #303030  met4 #284a40  via4 #303030  met5 #4a4028
} {
    gui::set_display_controls Layers/$layer color $colour
}
