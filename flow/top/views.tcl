source flow/common/open.tcl

set view $::env(VIEW)
set design $::env(DESIGN)

if {[file extension $view] eq ".lef"} {
    write_abstract_lef -bloat_occupied_layers $view.raw

    # OUTLINE
    # The abstract blocks the whole bounding box on every layer, notch
    # included, where the chip places the display controller. Each such
    # rectangle is replaced by the die's own bands, one for each span between
    # the heights of its corners.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
        lmap value $point { expr {$value / double($dbu)} }
    }]
    set box [$block getDieArea]
    set whole [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]

    set heights [lsort -real -unique [lmap corner $corners { lindex $corner 1 }]]
    set bands {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2}]
        set crossings {}
        foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
            lassign $from x1 y1
            lassign $to x2 y2
            if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
                lappend crossings $x1
            }
        }
        foreach {left right} [lsort -real $crossings] {
            lappend bands [list $left $low $right $high]
        }
    }

    set file [open $view.raw]
    set lines [split [string trimright [read $file] \n] \n]
    close $file

    set file [open $view w]
    set obstructions 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstructions 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set obstructions 0
        }
        if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
                && [lmap a [list $x1 $y1 $x2 $y2] b $whole { expr {abs($a - $b) < 0.0005} }] eq {1 1 1 1}} {
            foreach band $bands {
                puts $file "${indent}RECT [join [lmap value $band { format %.3f $value }]] ;"
            }
            incr replaced
            continue
        }
        puts $file $line
    }
    close $file
    file delete $view.raw
    puts "views: obstructions on $replaced layers cut to the [llength $bands] bands of the outline"
} else {
    read_spef $::env(SPEF)
    write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $view
}
