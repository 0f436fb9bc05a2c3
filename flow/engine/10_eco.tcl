source flow/common/open.tcl
source flow/common/antennas.tcl
source flow/engine/eco_config
source flow/engine/eco_netlist.tcl
source flow/common/scan.tcl

# FUNCTIONAL ECO ON THE ROUTED PARTITION
# No tool computes the patch, so the patched RTL is synthesized apart and
# its new and changed registers are brought in with their fan-in cones.
# Registers keep their names in both netlists; gates and nets do not, so
# a cone stops wherever a routed net already carries the same function.
# The rest of the partition keeps its cells, places and wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]
remove_fillers

set frozen [dict create]
foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set wired [connections $block]

# SPARE CELLS
# Spare cells stay as the frozen layout has them: the patch is taken from
# synthesis, which has none. Their gates have open outputs and their flops
# feed only the chains, so the pairing, the sweep and the repairs pass them
# by. The flops are left free for the tree builder, so they are held here
# for the stage and let go before it saves.
set spare_held {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend spare_held $inst
    }
}

# FROZEN CLOCK TREE
# Arrivals at every flip-flop on the frozen tree's extracted wires, at the
# slow corner, from which the new registers' leaves are chosen.
proc extracted_slack {name} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(REPORT_DIR)/eco_$name.spef
    read_spef $::env(REPORT_DIR)/eco_$name.spef
    return [sta::worst_slack -max]
}
set slack [extracted_slack frozen]
set frozen_sinks [clock_sinks $block]
lassign [arrival_spread $frozen_sinks] earliest arrival_mean latest slew
puts "eco: frozen setup on the extracted wires [format %.3f $slack] ns"
puts "eco: frozen clock arrival [format %.3f $earliest] to [format %.3f $latest] ns, mean [format %.3f $arrival_mean] ns,\
    skew [format %.3f [expr {$latest - $earliest}]] ns, slew at most [format %.3f $slew] ns, [dict size $frozen_sinks] flip-flops"

# Inputs that the frozen logic leaves unread: ports whose nets reach no
# gate other than a diode.
proc gate_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && ![string match *diode* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lappend loads $term
        }
    }
    return $loads
}
set unread_inputs {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && $net ne "NULL" && ![llength [gate_loads $net]]} {
        lappend unread_inputs [$port getName]
    }
}

# PAIRING
expr {srand($eco_seed)}
set pattern_mask [expr {(1 << $eco_patterns) - 1}]
set held_inputs $eco_held_inputs
set eco_paired 0
set eco_names 0
set eco_cells {}
set eco_registers {}
set register_clocks [dict create]
read_patched_netlist $::env(PATCHED_NETLIST)

set routed_by_pattern [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [spare_driven $net]} continue
    dict lappend routed_by_pattern [routed_pattern $net] $net
}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    set routed_inst([plain [$inst getName]]) $inst
}
foreach port [$block getBTerms] {
    set routed_port([plain [$port getName]]) $port
}

# REGISTERS
# A register is new when the routed database lacks it, and changed when
# the patterns on any pin that sets its next state differ.
set new_registers [dict create]
set changed {}
foreach inst [lsort [array names patched_master]] {
    set master $patched_master($inst)
    if {![is_register $master]} continue
    if {![info exists routed_inst($inst)]} {
        dict set new_registers $inst 1
        continue
    }
    set routed $routed_inst($inst)
    foreach pin [data_pins $master] {
        set routed_net [[$routed findITerm $pin] getNet]
        set routed_value [expr {$routed_net eq "NULL" ? 0 : [routed_pattern $routed_net]}]
        if {[patched_pattern [dict get $patched_pins($inst) $pin]] != $routed_value} {
            lappend changed [list $inst $pin]
        }
    }
}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[is_spare $inst]} continue
    if {[is_register [[$inst getMaster] getName]] && ![info exists patched_master($name)]
        && ![string match $eco_prefix* $name]} {
        error "eco: register $name is gone from the patched netlist, which this stage does not handle"
    }
}

# The ports must keep their functions; only registers change.
foreach port [lsort [array names patched_port]] {
    if {$patched_port($port) ne "output"} continue
    set ignored 0
    foreach pattern $eco_ports_ignored {
        if {[string match $pattern $port]} {
            set ignored 1
        }
    }
    if {$ignored} continue
    set routed_net [$routed_port($port) getNet]
    if {[patched_pattern $port] != [routed_pattern $routed_net]} {
        error "eco: output $port changes its function, which this stage does not handle"
    }
}
puts "eco: [dict size $new_registers] new registers, [llength $changed] changed register pins"

# CONES
# The incremental session of the global router starts ahead of every edit.
global_route -start_incremental
foreach entry $changed {
    lassign $entry inst pin
    set term [$routed_inst($inst) findITerm $pin]
    set old_net [$term getNet]
    set new_net [routed_net_for [dict get $patched_pins($inst) $pin]]
    if {$old_net ne "NULL"} {
        $term disconnect
    }
    $term connect $new_net
}
dict for {inst -} $new_registers {
    new_register $inst
}
puts "eco: [llength $eco_cells] cells added, of them [llength $eco_registers] flip-flops; $eco_paired nets of the cones paired with routed nets"

# SWEEP
# Gates that drive nothing any more go, with the diodes on their outputs,
# round after round until none is left. Spare gates drive nothing by
# design and are passed by on their names as well as on dont_touch.
set swept 0
set sweeping 1
while {$sweeping} {
    set dead {}
    set dead_nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_spare $inst] || [$inst isDoNotTouch] || [is_register $master] || [string match *diode* $master]} continue
        set outputs {}
        set loaded 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            lappend outputs $net
            if {[llength [$net getBTerms]]} {
                set loaded 1
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
                    set loaded 1
                }
            }
        }
        if {$loaded || ![llength $outputs]} continue
        lappend dead $inst
        foreach net $outputs {
            lappend dead_nets $net
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![is_spare [$load getInst]]} {
                    lappend dead [$load getInst]
                }
            }
        }
    }
    foreach inst $dead {
        odb::dbInst_destroy $inst
    }
    foreach net $dead_nets {
        odb::dbNet_destroy $net
    }
    incr swept [llength $dead]
    set sweeping [llength $dead]
}
puts "eco: $swept dead cells removed"

# INPUT BUFFERS
# The frozen flow buffers every input at its pin. An input that the frozen
# logic left unread and the patched cones now read gets the same: a buffer
# of its own, placed at the pin once the rest is spread, so that the pin
# shows the top one gate rather than the wire to the cones. Without it,
# desc_alarm_level read 57 fF at the slow corner and the top's nets into
# it reached 0.67 ns of slew against the 0.5 ns limit (run E7 at the top).
set port_buffers {}
foreach name $unread_inputs {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set loads [gate_loads $net]
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_input_buffer] [new_name]]
    set inner [odb::dbNet_create $block [new_name]]
    foreach term $loads {
        $term disconnect
        $term connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    lappend eco_cells $buffer
    lappend port_buffers $buffer $port
}
puts "eco: [expr {[llength $port_buffers] / 2}] inputs read for the first time, each buffered at its pin"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, in rounds
# so that chains of new cells settle between their ends. With every other
# cell locked, the placer then spreads the new ones into the free room
# around those places, and they are legalized.
set eco_names_placed [lmap cell $eco_cells {$cell getName}]
set core [$block getCoreArea]
foreach cell $eco_cells {
    set place($cell) [list [$core xCenter] [$core yCenter]]
}
for {set round 0} {$round < $eco_spread_rounds} {incr round} {
    foreach cell $eco_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach term [$cell getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > $eco_fanout_ignored} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour eq $cell} continue
                if {[info exists place($neighbour)]} {
                    lassign $place($neighbour) nx ny
                } else {
                    set box [$neighbour getBBox]
                    set nx [$box xCenter]
                    set ny [$box yCenter]
                }
                set x [expr {$x + $nx}]
                set y [expr {$y + $ny}]
                incr count
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                set x [expr {$x + [$box xCenter]}]
                set y [expr {$y + [$box yCenter]}]
                incr count
            }
        }
        if {$count} {
            set place($cell) [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
        }
    }
}
foreach cell $eco_cells {
    lassign $place($cell) x y
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
}

# CLOCK LEAVES
# Each new register joins a leaf of its clock tree, a net that drives
# flip-flop clock pins alone. Of the leaves whose frozen arrival lies within
# the window of the tree's mean and that have taken fewer new sinks than the
# limit, the nearest is taken, and a leaf outside the window only where no
# such leaf is left. Nets that also feed clock gates lie upstream of the
# gated trees: taken as leaves, they clocked the decay unit's new registers
# 0.65 to 1.0 ns ahead of the mean (run E9).
#
# The leaves are joined before the new cells are spread, so that the placer
# keeps each register near its leaf. Joined after it, the new sinks brought
# 100 to 240 um of wire to each of the descriptor clock's leaves, which
# clocked the frozen take_mask registers 40 ps later and left their input
# paths 0.065 ns of hold at ff (run E10, trial e).
set leaf_candidates [dict create]
dict for {cell pins} $register_clocks {
    dict for {pin value} $pins {
        if {[dict exists $leaf_candidates $value]} continue
        set leaves {}
        foreach net [dict get $routed_by_pattern $value] {
            set terms [leaf_terms $net $frozen_sinks]
            if {![llength $terms]} continue
            lassign [arrival_spread $frozen_sinks $terms] - mean
            lappend leaves [list $net $mean [lmap term $terms {centre [$term getInst]}]]
        }
        dict set leaf_candidates $value $leaves
    }
}

set leaf_sinks [dict create]
set leaf_arrivals {}
set new_clock_pins {}
set outside 0
dict for {cell pins} $register_clocks {
    set here [centre $cell]
    dict for {pin value} $pins {
        set ranked {}
        foreach leaf [dict get $leaf_candidates $value] {
            lassign $leaf net mean spots
            if {[dict exists $leaf_sinks $net] && [dict get $leaf_sinks $net] >= $eco_leaf_sinks} continue
            set gap [tcl::mathfunc::min {*}[lmap spot $spots {distance $here $spot}]]
            lappend ranked [list [expr {abs($mean - $arrival_mean) > $eco_leaf_window}] $gap $net $mean]
        }
        if {![llength $ranked]} {
            error "eco: no clock leaf with room for [$cell getName]"
        }
        lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] 0] away gap net mean
        if {$away} {
            incr outside
            puts "eco: [$cell getName] on [$net getName], [format %.3f $mean] ns, outside the window"
        }
        dict incr leaf_sinks $net
        lappend leaf_arrivals $mean
        lappend new_clock_pins [$cell findITerm $pin]
        [$cell findITerm $pin] connect $net
    }
}
puts "eco: [dict size $register_clocks] new registers on [dict size $leaf_sinks] clock leaves, frozen arrivals\
    [format %.3f [tcl::mathfunc::min {*}$leaf_arrivals]] to [format %.3f [tcl::mathfunc::max {*}$leaf_arrivals]] ns,\
    $outside outside the window"

set held [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] in $eco_names_placed} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_placement -incremental -density $place_density {*}[layout_placement_options $place_seed]
foreach {buffer port} $port_buffers {
    set pin [$port getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max([$pin xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
}

# A leaf whose slew the new sinks take over the limit gets its driver one
# size up, judged here on the placement estimate and again on the extracted
# wires after routing. With the frozen size, a clkbuf_2 leaf with six new
# sinks reached 181 ps at the typical corner against the 150 ps limit (run
# E6). A leaf within the limit keeps its driver, because a bigger one loads
# the net above it and delays the leaf's neighbours too: with all four of
# the descriptor clock's leaf drivers sized up, that net came 0.12 ns later
# at ss (run E10, trial c).
proc leaf_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [clock_pin [[[$term getInst] getMaster] getName] [[$term getMTerm] getName]]} {
            set worst [expr {max($worst, [lindex [pin_timing $term] 1])}]
        }
    }
    return $worst
}

proc worst_leaf_slew {leaves} {
    tcl::mathfunc::max {*}[lmap net $leaves {leaf_slew $net}]
}

proc size_up_slow_leaves {leaves} {
    set sized 0
    foreach net $leaves {
        if {[leaf_slew $net] <= $::eco_leaf_slew} continue
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]
            || ![dict exists $::eco_clock_sizes $size]} continue
        set master [[ord::get_db] findMaster $family[dict get $::eco_clock_sizes $size]]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr sized
        }
    }
    return $sized
}

estimate_parasitics -placement
set upsized [size_up_slow_leaves [dict keys $leaf_sinks]]
estimate_parasitics -placement
set sinks [clock_sinks $block]
lassign [arrival_spread $sinks] - mean
lassign [arrival_spread $sinks $new_clock_pins] earliest - latest
puts "eco: $upsized clock leaf drivers one size up; on the placement estimate the leaves' slew is at most\
    [format %.3f [worst_leaf_slew [dict keys $leaf_sinks]]] ns, and the new registers arrive\
    [format %+.3f [expr {$earliest - $mean}]] to [format %+.3f [expr {$latest - $mean}]] ns from the mean"

# SCAN
# Each new flop joins a chain in front of the nearest rising-edge flop of the
# frozen chains, and takes that flop's scan enable. A rising-edge flop in
# front of a falling-edge one would pass its data on in the same cycle.
# Spare flops keep their links.
set chain_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]] || [is_spare $inst] || [falling_edge $inst]} continue
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
    lappend chain_flops $inst [centre $inst]
}
foreach cell $eco_registers {
    set here [centre $cell]
    set nearest ""
    foreach {flop spot} $chain_flops {
        set gap [distance $here $spot]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
            set next $flop
        }
    }
    set next_data [$next findITerm SCD]
    set source [$next_data getNet]
    $next_data disconnect
    [$cell findITerm SCD] connect $source
    $next_data connect [[$cell findITerm Q] getNet]
    [$cell findITerm SCE] connect [[$next findITerm SCE] getNet]
}
foreach port [lsort -dictionary [lmap port [$block getBTerms] {
    expr {[string match scan_in* [$port getName]] ? [$port getName] : [continue]}
}]] {
    regexp {\[(\d+)\]} $port -> bit
    lassign [trace_chain $port] flops end
    puts "scan: chain $bit has $flops flops and ends at $end"
}
puts "eco: [llength $eco_registers] new flops stitched into the chains"

# TIMING
# Repair sizes and buffers on wires estimated from the placement. Setup
# repair may size frozen cells too, which then leave their locked places
# for legal ones; it takes out no buffer and swaps no pins. Hold repair
# works only on nets that reach a new cell, because the frozen paths met
# hold on their extracted wires and read worse on estimated ones.
# frozen_held: nets that reach only frozen cells, and with cells set the
# frozen cells too, set dont_touch for a repair that should see only the
# patched logic
proc frozen_held {block frozen cells} {
    set untouched {}
    foreach inst [$block getInsts] {
        if {$cells && [dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend untouched $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set frozen_only 1
        foreach term [$net getITerms] {
            if {![dict exists $frozen [[$term getInst] getName]]} {
                set frozen_only 0
            }
        }
        if {$frozen_only} {
            $net setDoNotTouch 1
            lappend untouched $net
        }
    }
    return $untouched
}

# ports_held: the port nets, set dont_touch, since setup repair with its
# margin above the frozen pixel read-data paths' slack put a buffer on
# pix_dout1[15] 25 um from its pin, and the port's net went over its 10 fF
# (run R11a)
proc ports_held {block} {
    set nets {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend nets $net
        }
    }
    return $nets
}

proc frozen_released {untouched} {
    foreach object $untouched {
        $object setDoNotTouch 0
    }
}

# Slew and load are repaired only on nets that reach a new cell: the frozen
# nets met their limits on extracted wires, and with the margin below a
# repair on them put a buffer behind the pixel read-data input pix_dout1[24],
# which cost that frozen path 0.2 ns (0.016 ns left, run E8). A frozen cell
# that drives a new cell may still be sized up: held too, the or4_1 ahead of
# the patched decay compare drove 58 fF, and that path kept 0.034 ns (E8).
estimate_parasitics -placement
set untouched [frozen_held $block $frozen 0]
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
frozen_released $untouched
set port_nets [ports_held $block]
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
frozen_released $port_nets
set untouched [frozen_held $block $frozen 1]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
frozen_released $untouched
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

dict for {inst status} $held {
    if {[[$inst getMaster] getName] ne [lindex [dict get $frozen [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
        dict unset held $inst
    }
}
detailed_placement
dict for {inst status} $held {
    $inst setPlacementStatus $status
}
global_connect
check_placement -verbose

# CHANGES
report_changes [changes $block $frozen] "after placement"
write_db $::env(REPORT_DIR)/eco_placed.odb

# ROUTE
# Nets whose pins changed or moved lose their wires and are routed again.
# Antennas are repaired on the detailed wires, round after round up to the
# limit.
set moved_cells [dict get [changes $block $frozen] moved]
set touched {}
dict for {name pins} [connections $block] {
    if {![dict exists $wired $name] || [dict get $wired $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $moved_cells {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
set round 0
while {[check_antennas] && $round < $eco_antenna_rounds} {
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
    incr round
}
if {[check_antennas]} {
    error "eco: antenna violations left after $eco_antenna_rounds rounds"
}

# SETUP ON THE EXTRACTED WIRES
# Placement estimates read the patched decay paths over 1.3 ns kinder than
# their extracted routes: the path into u_load.write_data[28] kept 0.034 ns
# at the slow corner (run E8). Each round extracts the routed wires with the
# kit's maximum RC rules and, while setup is short of the aim or a clock leaf
# that took new sinks is over the slew limit, sizes those leaves' drivers
# up, repairs setup on the extracted wires, re-places only the cells that
# the repair added or resized, and routes again the nets on them.
proc places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
proc slow_leaves {leaves} {
    lmap net $leaves {expr {[leaf_slew $net] > $::eco_leaf_slew ? $net : [continue]}}
}
set port_nets [ports_held $block]
set slack [extracted_slack routed]
set slow [slow_leaves [dict keys $leaf_sinks]]
puts "eco: setup on the extracted wires [format %.3f $slack] ns, [llength $slow] clock leaves over the slew limit"
for {set round 1} {$round <= $eco_setup_rounds && ($slack < $eco_setup_aim || [llength $slow])} {incr round} {
    set wired_before [connections $block]
    set placed_before [places $block]
    global_route -start_incremental
    set sized [size_up_slow_leaves $slow]
    repair_timing -setup -setup_margin $eco_setup_aim -max_utilization $max_utilization \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    # A resize that repair takes back can leave the cell off its place.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_before $name]} continue
        lassign [dict get $placed_before $name] master x y
        if {[[$inst getMaster] getName] ne $master} continue
        if {[$inst getLocation] ne [list $x $y]} {
            $inst setLocation $x $y
        }
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    global_connect
    set touched {}
    dict for {name pins} [connections $block] {
        if {![dict exists $wired_before $name] || [dict get $wired_before $name] ne $pins} {
            lappend touched $name
        }
    }
    dict for {name spot} [places $block] {
        if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $spot} continue
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend touched [$net getName]
            }
        }
    }
    set touched [lsort -unique $touched]
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: setup round $round, [llength $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
    set antenna_round 0
    while {[check_antennas] && $antenna_round < $eco_antenna_rounds} {
        repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
        detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $route_seed -verbose 1
        incr antenna_round
    }
    if {[check_antennas]} {
        error "eco: antenna violations left after setup round $round"
    }
    set slack [extracted_slack setup$round]
    set slow [slow_leaves [dict keys $leaf_sinks]]
    puts "eco: setup on the extracted wires after round $round [format %.3f $slack] ns, $sized clock leaf drivers\
        sized up, [llength $slow] clock leaves over the slew limit"
}
frozen_released $port_nets

# ANTENNAS BY SIGN-OFF'S RULE
repair_judged_antennas eco $antenna_judged_rounds
if {$slack < 0.0} {
    error "eco: setup missed on the extracted wires by [format %.3f [expr {-$slack}]] ns after $eco_setup_rounds rounds"
}
report_worst_slack -min -digits 3

check_placement -verbose
set counts [changes $block $frozen]
report_changes $counts "after routing"

# CLOCK TREE AFTER THE ECO
set sinks [clock_sinks $block]
lassign [arrival_spread $sinks] earliest mean latest
lassign [arrival_spread $sinks $new_clock_pins] new_earliest - new_latest
puts "eco: clock arrival on the extracted wires [format %.3f $earliest] to [format %.3f $latest] ns, mean\
    [format %.3f $mean] ns, skew [format %.3f [expr {$latest - $earliest}]] ns; new registers [format %.3f $new_earliest]\
    to [format %.3f $new_latest] ns; the leaves that took them [format %.3f [worst_leaf_slew [dict keys $leaf_sinks]]] ns\
    of slew at most"

# SIGN-OFF EXCEPTIONS
# The frozen cells that the ECO removed or moved, for the sign-off
# configuration's comparison with the frozen layout.
# A cell resized in place is no change of placement, and sign-off refuses an
# exception that matches none.
set excepted [lsort -unique [concat [dict get $counts removed] [dict get $counts moved]]]
set out [open $::env(FROZEN_OUT) w]
puts $out "# Written by flow/engine/10_eco.tcl from the ECO of $::env(DB_IN)."
puts $out "\[frozen\]"
puts $out "start = \"$::env(FROZEN_START)\""
puts $out "keep = \[[join [lmap kind $::env(FROZEN_KEEP) {string cat \" $kind \"}] {, }]\]"
puts $out "except = \[[join [lmap name $excepted {string cat \" [plain $name] \"}] {, }]\]"
puts $out "reason = \"removed: dead once the patched cones replaced the decay logic that they drove;\
    resized: clock-leaf drivers that took new registers, and setup repair of the patched paths;\
    moved: resized cells, to a legal place for the new size\""
close $out

foreach inst $spare_held {
    $inst setDoNotTouch 0
}

source flow/common/save.tcl
