source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $padded_cells -left 1 -right 1
set block [ord::get_db_block]

# UNITS OF THE GATES
# The netlist is flat, so only registers carry their unit's name. Each gate
# takes the unit that most of its neighbours have, round after round. The
# gates of the input path join its region, and the binner's gates get the
# wider padding.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

array set unit {}
array set neighbours {}
array set insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set id [$inst getId]
    set insts($id) $inst
    set unit($id) [unit_of [$inst getName]]
    set near {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $group_fanout} continue
        foreach other $pins {
            set other_id [[$other getInst] getId]
            if {$other_id != $id} {
                lappend near $other_id
            }
        }
    }
    set neighbours($id) $near
}

set open_ids [lsort -integer [lmap id [array names unit] { if {$unit($id) eq ""} { set id } else continue }]]
for {set round 0} {$round < $group_rounds} {incr round} {
    array set next {}
    foreach id $open_ids {
        set votes {}
        foreach other $neighbours($id) {
            if {[info exists unit($other)] && $unit($other) ne ""} {
                dict incr votes $unit($other)
            }
        }
        if {[dict size $votes]} {
            set next($id) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
        }
    }
    foreach id [array names next] {
        set unit($id) $next($id)
    }
    array unset next
}

set region [$block findRegion input_path]
set group [$block findGroup input_path]
set joined 0
foreach id $open_ids {
    if {$unit($id) in $input_path_units && [$insts($id) getGroup] eq "NULL"} {
        $group addInst $insts($id)
        incr joined
    }
}
puts "place: $joined gates joined the input path's [llength [$group getInsts]] cells"

set dense {}
foreach id [array names unit] {
    if {$unit($id) in $dense_units} {
        lappend dense [$insts($id) getName]
    }
}
set_placement_padding -instances [get_cells $dense] -left $dense_padding -right $dense_padding
puts "place: [llength $dense] cells of $dense_units padded by $dense_padding sites"

# FIRST PLACEMENT
# A quick placement gives the flops their places for stitching.
global_placement -density $place_density {*}[layout_placement_options $place_seed]

# SCAN CHAINS
# Four chains on clk and one on hclk; a flop on neither clock, or on both,
# stops the flow.
set core_flops [clock_flops $core_clock]
set fabric_flops [clock_flops $fabric_clock]
set all_flops [scan_flops $block]
set domains [lsort -unique [concat $core_flops $fabric_flops]]
if {[llength $domains] != [llength $core_flops] + [llength $fabric_flops]} {
    error "scan: flops on both $core_clock and $fabric_clock"
}
if {[llength $domains] != [llength $all_flops]} {
    error "scan: [expr {[llength $all_flops] - [llength $domains]}] scan flops on neither clock"
}
stitch_chains $core_flops $core_chains $scan_input $scan_output $scan_output_buffer $scan_not_last
stitch_chains $fabric_flops $fabric_chains $scan_input $scan_output $scan_output_buffer $scan_not_last

# TIMING-DRIVEN PLACEMENT
# The region then goes: repair and legalization would keep every new
# buffer out of it. Of the placer's two repair passes only the later one, at
# an overflow of 0.18, is kept: buffers of the first pass stayed on nets that
# the placement then drew together.
global_placement -timing_driven -incremental -keep_resize_below_overflow 0.2 -density $place_density {*}[layout_placement_options $place_seed]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
if {[info exists port_clusters]} {
    foreach cluster $port_clusters {
        odb::dbGroup_destroy [$block findGroup [lindex $cluster 0]]
        odb::dbRegion_destroy [$block findRegion [lindex $cluster 0]]
    }
}

# SPARE CELLS
# Clusters on a grid over the logic where the timing-driven placement left
# it, each spare flop behind the nearest flop of its domain in a chain.
insert_spares
set chain_inputs [lmap bit [concat $core_chains $fabric_chains] { set bit "$scan_input\[$bit\]" }]
link_spare_flops $spare_domains $chain_inputs
global_connect

source flow/common/save.tcl
