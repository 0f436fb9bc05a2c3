source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Highest SRAM top edge at or under limit, a little above a routing cell's edge.
proc sram_top_under {limit} {
    expr {[snap_down [expr {$limit - $::sram_top_offset}] $::gcell] + $::sram_top_offset}
}

proc sram_top_over {limit} {
    expr {[snap_up [expr {$limit - $::sram_top_offset}] $::gcell] + $::sram_top_offset}
}

proc width {inst} {
    expr {[[$inst getMaster] getWidth] / double($::dbu)}
}

proc height {inst} {
    expr {[[$inst getMaster] getHeight] / double($::dbu)}
}

# Places a macro by its lower-left corner and fixes it for the rest of the flow.
proc put {inst x y orient} {
    set x [format %.3f [snap_down $x 0.005]]
    set y [format %.3f [snap_down $y 0.005]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ($x, $y) [$inst getOrient]"
}

proc by_name {insts} {
    lmap pair [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $pair 1 }
}

proc box {inst} {
    set bbox [$inst getBBox]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {$value / double($::dbu)} }
}

# OUTLINE
set H $die_height
set W [expr {2 * $H}]
set m $core_margin
set die [list 0 0  $W 0  $W [expr {$H / 2}]  $H [expr {$H / 2}]  $H $H  0 $H]
set core [list $m $m  [expr {$W - $m}] $m  [expr {$W - $m}] [expr {$H / 2 - $m}] \
    [expr {$H - $m}] [expr {$H / 2 - $m}]  [expr {$H - $m}] [expr {$H - $m}]  $m [expr {$H - $m}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set engines {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "psc_engine"} {
        lappend engines $inst
    } elseif {[string match sky130_sram_* [$master getName]]} {
        lappend srams $inst
    }
}
set engines [by_name $engines]
if {[llength $engines] != 4} {
    error "floorplan: [llength $engines] partitions, 4 expected"
}

# Each partition's pixel SRAM is the macro that drives its pix_dout1.
proc pixel_sram {engine} {
    set net [[$engine findITerm {pix_dout1[0]}] getNet]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {$inst ne $engine && [[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    error "floorplan: no SRAM drives [$engine getName]/pix_dout1"
}

proc find_macros {pattern} {
    set found [lmap inst $::srams { if {[string match $pattern [$inst getName]]} { set inst } else continue }]
    by_name $found
}

set bin_srams [find_macros *bin_sram*]
set age_sram [lmap inst $srams { if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} { set inst } else continue }]
if {[llength $bin_srams] != 2 || [llength $age_sram] != 1} {
    error "floorplan: [llength $bin_srams] bin SRAMs and [llength $age_sram] tile-age SRAMs, 2 and 1 expected"
}

# ENGINE COUPLES
# The left partition is N with its SRAM flipped (FS) north of it, the right
# one FN under an SRAM turned by 180 degrees (S). Both SRAMs then present
# dout1 to their partitions in the partitions' own bit order, and port 1's
# controls to the shared channel. The partitions close up to the couple's
# centre, 40 um apart.
set couples {}
proc place_couple {left right sram_left_x sram_top} {
    set left_sram [pixel_sram $left]
    set right_sram [pixel_sram $right]
    set sram_width [width $left_sram]
    set sram_height [height $left_sram]
    set sram_right_x [expr {$sram_left_x + $sram_width + [snap_up $::shared_channel $::gcell]}]
    set sram_y [expr {$sram_top - $sram_height}]
    put $left_sram $sram_left_x $sram_y MX
    put $right_sram $sram_right_x $sram_y R180

    set centre [expr {($sram_left_x + $sram_width + $sram_right_x) / 2}]
    set partition_y [snap_down [expr {$sram_y - $::sram_channel - [height $left]}] 0.01]
    # Round both partitions toward the centre, so the gap stays within its limit
    put $left [snap_up [expr {$centre - $::partition_gap / 2 - [width $left]}] 0.46] $partition_y R0
    put $right [snap_down [expr {$centre + $::partition_gap / 2}] 0.46] $partition_y MY
    lappend ::couples [list $left $right $left_sram $right_sram]
}

# Engines 0 and 1 at the north end of the west arm, engine 0 to the west.
place_couple [lindex $engines 0] [lindex $engines 1] \
    [snap_up [expr {$m + $outer_channel}] $gcell] [sram_top_under [expr {$H - $m - $far_channel}]]

# Engines 2 and 3 at the east end of the south arm, engine 3 at the east edge.
set sram_width [width [pixel_sram [lindex $engines 3]]]
set sram_right_x [snap_down [expr {$W - $m - $outer_channel - $sram_width}] $gcell]
place_couple [lindex $engines 2] [lindex $engines 3] \
    [expr {$sram_right_x - [snap_up $shared_channel $gcell] - $sram_width}] \
    [sram_top_under [expr {$H / 2 - $m - $far_channel}]]

# BIN AND AGE SRAMS
# The bin SRAMs stand north of each other just west of the spine, in N:
# port 0 (written by the binner) faces west and port 1 (read by the
# scheduler) faces the spine. Every net between the south arm and the
# north of the west arm passes the inner corner, so the stack keeps clear
# of it on both sides.
lassign $bin_srams bin_low bin_high
set bin_x [snap_down [expr {$H - $spine_channel - [width $bin_high]}] $gcell]
set bin_high_top [sram_top_under [expr {$H / 2 - $corner_passage}]]
put $bin_high $bin_x [expr {$bin_high_top - [height $bin_high]}] R0
set bin_low_top [sram_top_under [expr {$bin_high_top - [height $bin_high] - $bin_channel}]]
put $bin_low $bin_x [expr {$bin_low_top - [height $bin_low]}] R0

# The tile-age SRAM sits north of them beyond the bus to engines 0 and 1,
# flipped (FS) so that its read data faces the scheduler. East of it the
# wires between the AHB block and the core run down to the inner corner.
set age_x [snap_down [expr {$H - $age_side_channel - [width $age_sram]}] $gcell]
set age_top [sram_top_over [expr {$bin_high_top + $age_channel + [height $age_sram]}]]
put $age_sram $age_x [expr {$age_top - [height $age_sram]}] MX

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels and still let
# repair put buffers there.
proc soft_blockage {x1 y1 x2 y2} {
    if {$x2 - $x1 < 1 || $y2 - $y1 < 1} return
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

foreach couple $couples {
    lassign $couple left right left_sram right_sram
    lassign [box $left] lx1 ly1 lx2 ly2
    lassign [box $right] rx1 ry1 rx2 ry2
    lassign [box $left_sram] sx1 sy1 sx2 sy2
    lassign [box $right_sram] tx1 ty1 tx2 ty2
    soft_blockage [expr {$sx1 - $outer_channel}] $ly2 $sx1 [expr {$sy2 + $far_channel}]
    soft_blockage $tx2 $ry2 [expr {$tx2 + $outer_channel}] [expr {$ty2 + $far_channel}]
    soft_blockage $sx1 $sy2 $tx2 [expr {$sy2 + $far_channel}]
    soft_blockage $sx1 $ly2 $tx2 $sy1
    soft_blockage $sx2 $sy1 $tx1 $sy2
    soft_blockage $lx2 $ly1 $rx1 $ly2
}

lassign [box $bin_low] bx1 by1 bx2 by2
lassign [box $bin_high] cx1 cy1 cx2 cy2
lassign [box $age_sram] ax1 ay1 ax2 ay2
soft_blockage $bx1 $by2 $bx2 $cy1
soft_blockage $bx2 $by1 $H $cy2
soft_blockage $ax2 $ay1 [expr {$H - $m}] $ay2

# Under the stack the frame-buffer and test pins' wires turn east and west,
# and a cluster of registers placed there left them too few tracks.
soft_blockage $bx1 $m $bx2 $by1

# The scheduler's buses to engines 0 and 1 leave the inner corner westward
# between the bin stack and the tile-age SRAM. Cells there took the wires'
# room, so the passage stays free of them.
soft_blockage $bx1 $cy2 [expr {$H - $m}] $ay1

# UNIT REGIONS
# The spoke port, the coordinate generator and the binner take the west arm
# south of engines 0 and 1, up to the bin SRAMs' write ports, with room
# left under the engines for their own registers. Left free, the binner's
# registers went east of the spine, and its SRAM writes and the coordinates
# crossed the bin stack twice. Only registers keep their unit's name, so
# they alone join the region here; global placement adds the logic between
# them and drops the region before repair.
set engine_bottom [lindex [box [lindex $engines 0]] 1]
set region [odb::dbRegion_create $block input_path]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list [expr {$m + $halo}] [expr {$m + $halo}] \
    [expr {$bx1 - $halo}] [expr {$engine_bottom - $input_path_clearance}]] { expr {round($value * $dbu)} }]
set group [odb::dbGroup_create $region input_path]
foreach inst [$block getInsts] {
    foreach unit $input_path_units {
        if {[string match $unit.* [$inst getName]]} {
            $group addInst $inst
            break
        }
    }
}
puts "floorplan: region input_path holds [llength [$group getInsts]] cells"

# PINS
# Pins stand at pin_pitch in name order, centred on a point of their edge.
proc place_pin_row {ports edge centre} {
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $::pin_pitch / 2.0}]
    set layer [expr {$edge in {west notch} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set i 0
    foreach name $names {
        set along [format %.3f [expr {$start + $i * $::pin_pitch}]]
        # A pin on the notch is put inside the die's edge by hand, since the
        # tool would move it to the outline's far east edge.
        switch $edge {
            west { place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary }
            notch {
                # The router takes the notch for a wide obstruction, so
                # these pins keep the layer's wide spacing from its edge.
                set depth 0.8
                set x [expr {$::H - $::notch_pin_inset - $depth / 2}]
                place_pin -pin_name $name -layer $layer -location [list $x $along] -pin_size [list $depth 0.3]
            }
        }
        incr i
    }
    return [list [expr {$start - $::pin_pitch}] [expr {$start + $count * $::pin_pitch}]]
}

# The spoke port feeds the coordinate generator and the binner, which run
# east to the bin SRAMs, so its pins face the middle of the bin stack.
place_pin_row [get_ports spoke_*] west [expr {($by1 + $cy2) / 2}]

# Frame-buffer port under the arbiter at the spine's south end, clk and
# rst_n east of it, the test pins west.
lassign [place_pin_row [get_ports fb_*] south $H] fb_west fb_east
place_pin_row [get_ports {clk rst_n}] south [expr {$fb_east + 10 * $pin_pitch}]
set test_ports [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
place_pin_row $test_ports south [expr {$fb_west - 10 * $pin_pitch - [llength $test_ports] * $pin_pitch / 2}]

# The AHB pins face the notch, beside the AHB block north of the tile-age SRAM.
place_pin_row [get_ports {ahb_* hclk hresetn irq}] notch [expr {($ay2 + $H) / 2}]

set unplaced [lmap term [$block getBTerms] { if {[$term getFirstPinPlacementStatus] eq "NONE"} { $term getName } else continue }]
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

# PORT CLUSTERS
# Registers that a port's ready or valid input enables are held at that
# port's pins through global placement, in a box as wide as the pin row.
if {[info exists port_clusters]} {
    foreach cluster $port_clusters {
        lassign $cluster name patterns ports depth
        set xs {}
        foreach port [get_ports $ports] {
            foreach pin [[$block findBTerm [get_full_name $port]] getBPins] {
                foreach shape [$pin getBoxes] {
                    lappend xs [$shape xMin] [$shape xMax]
                }
            }
        }
        set xs [lsort -integer $xs]
        set box [list [lindex $xs 0] [expr {round(($m + $halo) * $dbu)}] [lindex $xs end] [expr {round(($m + $depth) * $dbu)}]]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    break
                }
            }
        }
        puts "floorplan: region $name holds [llength [$group getInsts]] cells"
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo

source flow/common/save.tcl
