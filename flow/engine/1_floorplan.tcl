source flow/common/open.tcl

# OUTLINE
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PIXEL PINS
# The pixel SRAM stands north of the partition, flipped (FS). Its pins are
# read from its LEF and unrolled around its outline in the order that the
# top's wires meet the partition's north edge: port 0 round the west side,
# then the read data straight down, then port 1's controls round the east
# side. Each pin goes as near as the pitch allows to the x of its SRAM pin.
proc lef_pins {path macro} {
    set file [open $path]
    set inside 0
    set pin ""
    set pins {}
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set inside [expr {[lindex $words 1] eq $macro}] }
            SIZE { if {$inside} { lassign $words - width - height } }
            PIN { if {$inside} { set pin [lindex $words 1] } }
            RECT {
                if {$inside && $pin ne "" && ![dict exists $pins $pin]} {
                    dict set pins $pin [lrange $words 1 4]
                }
            }
            END {
                if {[lindex $words 1] eq $pin} { set pin "" }
                if {[lindex $words 1] eq $macro} { set inside 0 }
            }
        }
    }
    close $file
    list $width $height $pins
}

# Position along the flipped SRAM's outline, measured from the south-west
# corner eastward along its south edge, negative round the west side and
# above the width round the east side.
proc unrolled {box width height} {
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    if {$y2 >= $height - 0.01} {
        return $x
    } elseif {$x1 <= 0.01} {
        return [expr {$y - $height}]
    } elseif {$x2 >= $width - 0.01} {
        return [expr {$width + $height - $y}]
    } elseif {$x < $width / 2.0} {
        return [expr {-$height - $x}]
    }
    expr {2 * $width + $height - $x}
}

# Places values in their order at least pitch apart within low and high,
# with the least squared distance from their targets (pool adjacent
# violators on target - i * pitch).
proc spaced {targets pitch low high} {
    set blocks {}
    set i 0
    foreach target $targets {
        lappend blocks [list [expr {$target - $i * $pitch}] 1]
        while {[llength $blocks] > 1} {
            lassign [lindex $blocks end-1] mean_a count_a
            lassign [lindex $blocks end] mean_b count_b
            if {$mean_a <= $mean_b} break
            set count [expr {$count_a + $count_b}]
            set mean [expr {($mean_a * $count_a + $mean_b * $count_b) / $count}]
            set blocks [lreplace $blocks end-1 end [list $mean $count]]
        }
        incr i
    }
    set last [expr {$high - ($i - 1) * $pitch}]
    set places {}
    set i 0
    foreach block $blocks {
        lassign $block mean count
        set mean [expr {min(max($mean, $low), $last)}]
        for {set k 0} {$k < $count} {incr k} {
            lappend places [expr {$mean + $i * $pitch}]
            incr i
        }
    }
    return $places
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

lassign [lef_pins $::env(PIXEL_SRAM_LEF) $pixel_sram] sram_width sram_height sram_pins
set offset [expr {$sram_width + $pixel_sram_overhang - $die_width}]
set order {}
foreach port [get_ports $north_pins] {
    set name [get_full_name $port]
    set sram_pin [string range $name [string length $pixel_prefix] end]
    if {![dict exists $sram_pins $sram_pin]} {
        error "floorplan: $pixel_sram has no pin $sram_pin for $name"
    }
    set along [unrolled [dict get $sram_pins $sram_pin] $sram_width $sram_height]
    set target [expr {min(max($along, 0.0), $sram_width) - $offset}]
    lappend order [list $name $along $target]
}
set order [lsort -real -index 1 $order]

# The pitch is a whole number of met2 tracks, so rounding each place to its
# track keeps the pins at least a pitch apart.
set track_pitch 0.46
set track_offset 0.23
set pitch [expr {ceil($pixel_pin_pitch / $track_pitch - 1e-9) * $track_pitch}]
set low [expr {$track_offset + ceil(($pixel_pin_margin - $track_offset) / $track_pitch) * $track_pitch}]
set high [expr {$die_width - $pixel_pin_margin}]
set places [spaced [lmap pin $order { lindex $pin 2 }] $pitch $low $high]
foreach pin $order x $places {
    set x [format %.3f [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]]
    place_pin -pin_name [lindex $pin 0] -layer $pin_layer_vertical -location [list $x $die_height] \
        -force_to_die_boundary
    puts [format "floorplan: %-16s x %8.3f, SRAM pin at %8.3f" [lindex $pin 0] $x [expr {[lindex $pin 2] + 0.0}]]
}

# OTHER PINS
# The rest face the top's logic to the south.
set north [lmap pin $order { lindex $pin 0 }]
set south {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $north} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell

source flow/common/save.tcl
