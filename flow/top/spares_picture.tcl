read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# CLUSTERS
# A cluster is the bounding box of the cells that share its spare_cNNN_
# prefix. Those with an hclk flop serve the AHB block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set box {}
array set hclk {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+(?:_extra[0-9]+)?)_(.*)$} [$inst getName] -> cluster cell]} continue
    incr spare_count
    set shape [$inst getBBox]
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[info exists box($cluster)]} {
        lassign $box($cluster) x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set corners [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
    set box($cluster) $corners
    if {$cell eq "ff_hclk"} {
        set hclk($cluster) 1
    }
}
set clusters [lsort [array names box]]

# The picture rule keeps only the log, so the stop is written there.
if {[llength $clusters] == 0} {
    puts "spares picture: no spare cell in $::env(DEF_IN)"
    exit 1
}
puts "spares picture: $spare_count spare cells in [llength $clusters] clusters, [array size hclk] with an hclk flop"

# DRAWING
# Selection, highlights and labels work only in the viewer's window, which
# the picture rule does not open, so the drawing runs as the script of a
# hidden window.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
gui::show {
    source flow/top/picture_dark.tcl

    select -type Inst -name spare_* -highlight 1
    foreach cluster $clusters {
        lassign $box($cluster) x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        set colour [expr {[info exists hclk($cluster)] ? "magenta" : "cyan"}]
        gui::add_label $x $y "\u25cb" center $colour 28 ring_$cluster
    }

    # Legend in the top right corner, which the L-shaped die leaves empty
    set die [$block getDieArea]
    set x [expr {[$die xMax] / double($dbu) - 50}]
    set y [expr {[$die yMax] / double($dbu) - 50}]
    set other_count [expr {[llength $clusters] - [array size hclk]}]
    foreach {colour text} [list white "[llength $clusters] spare clusters" \
                               cyan "\u25cb $other_count clusters without an hclk flop" \
                               magenta "\u25cb [array size hclk] clusters with an hclk flop" \
                               yellow "$spare_count spare cells"] {
        gui::add_label $x $y $text "top right" $colour 24 legend_$colour
        set y [expr {$y - 80}]
    }

    save_image -width $width $::env(IMAGE)
} false
