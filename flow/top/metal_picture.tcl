read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# An error of the script reaches the console alone, which the picture rule
# discards, so a stop is written to the log first.
proc stop {message} {
    puts "metal picture: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# USED SPARES
# The change's log names the spare cell that each gate and flop of the
# patch took, and the counts it reported.
set used [dict create]
set log [open $::env(METAL_LOG)]
while {[gets $log line] >= 0} {
    if {[regexp {^metal: (\S+) is (spare_\S+)$} $line -> role name]} {
        dict set used $name $role
    }
    regexp {^metal: ([0-9]+) spare cells used, ([0-9]+) nets touched} $line -> used_count touched_count
}
close $log
if {![info exists used_count] || [dict size $used] != $used_count} {
    stop "$::env(METAL_LOG) names [dict size $used] used spare cells, not the count it reports"
}

# TOUCHED NETS
# Nets whose pins differ from the DEF before the change.
set file [open $::env(METAL_NETS)]
set names [split [string trim [read $file]] \n]
close $file
if {[llength $names] != $touched_count} {
    stop "[llength $names] nets in $::env(METAL_NETS), the change touched $touched_count"
}
set new_nets {}
set old_nets {}
foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
        stop "no net $name in $::env(DEF_IN)"
    }
    if {[string match metal_* $name]} {
        lappend new_nets $name
    } else {
        lappend old_nets $name
    }
}

# AREA
# The used cells' bounding box with a margin, widened to a square about its
# centre. The clusters sit in a column, and a box that tall would give a
# picture several times higher than wide.
set margin 40
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
set clusters [dict create]
dict for {name role} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "no cell $name in $::env(DEF_IN)"
    }
    set shape [$inst getBBox]
    set x0 [expr {min($x0, [$shape xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$shape yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$shape xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$shape yMax] / double($dbu))}]
    regexp {^spare_(c[0-9]+(?:_extra[0-9]+)?)_} $name -> cluster
    dict lappend clusters $cluster $inst
}
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set half [expr {max($x1 - $x0, $y1 - $y0) / 2 + $margin}]
set area [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
puts "metal picture: [dict size $used] used spare cells of [dict size $clusters] clusters in\
  [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1] um, [llength $new_nets] new nets, [llength $old_nets] other nets touched"
puts "metal picture: area [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# DRAWING
# As for the spares picture, highlights and labels need the viewer's
# window, so the drawing runs as a script of a hidden one.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
gui::show {
    source flow/top/picture_dark.tcl
    gui::set_display_controls {Misc/Instances/Names} visible false

    foreach name $old_nets {
        gui::highlight_net $name 1
    }
    foreach name $new_nets {
        gui::highlight_net $name 2
    }
    dict for {name role} $used {
        gui::highlight_inst $name 0
    }

    # Each cluster is named above its used cells, and each used flop by its
    # role in the patch below it.
    dict for {cluster insts} $clusters {
        set left Inf
        set right -Inf
        set top -Inf
        foreach inst $insts {
            set shape [$inst getBBox]
            set left [expr {min($left, [$shape xMin])}]
            set right [expr {max($right, [$shape xMax])}]
            set top [expr {max($top, [$shape yMax])}]
            if {[string match *_ff_* [$inst getName]]} {
                gui::add_label [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [expr {[$shape yMin] / double($dbu) - 0.5}] \
                    [dict get $used [$inst getName]] "top center" white 14 role_[$inst getName]
            }
        }
        gui::add_label [expr {($left + $right) / 2.0 / $dbu}] [expr {$top / double($dbu) + 1.0}] \
            "$cluster ([llength $insts])" "bottom center" green 18 cluster_$cluster
    }

    # Legend in the top right corner
    lassign $area left bottom right top
    set x [expr {$right - ($right - $left) * 0.02}]
    set y [expr {$top - ($top - $bottom) * 0.03}]
    set step [expr {($top - $bottom) * 0.03}]
    foreach {colour text} [list green "[dict size $used] used spare cells" \
                               cyan "[llength $new_nets] new nets (metal_*)" \
                               yellow "[llength $old_nets] other nets touched"] {
        gui::add_label $x $y $text "top right" $colour 20 legend_$colour
        set y [expr {$y - $step}]
    }

    save_image -area $area -width $width $::env(IMAGE)
} false
