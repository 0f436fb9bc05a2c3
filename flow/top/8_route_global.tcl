source flow/common/open.tcl

set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $padded_cells -left 1 -right 1

# PARTITION INPUT DIODES
# The router's antenna check reads the partitions' gate areas by layer
# otherwise than sign-off does: it passed a met2 wire into
# u_engine2/desc_mask[13] that sign-off found at 577 against 400. Each
# partition input therefore gets a diode just outside its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_cell]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round($diode_offset * $dbu)}]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "psc_engine"} continue
    set outline [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$y - [$outline yMin] < [$outline yMax] - $y} {
            set y [expr {[$outline yMin] - $offset}]
        } else {
            set y [expr {[$outline yMax] + $offset}]
        }
        set cell [odb::dbInst_create $block $diode "pin_diode_$diodes"]
        [$cell findITerm DIODE] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
detailed_placement
puts "route: $diodes diodes at the partitions' inputs"

# GLOBAL ROUTE
# The same shares of the tracks as the congestion check.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route

# REPAIR
# Timing on the global routes, both corners loaded.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# HOLD MARGIN BY CLASS
# Two classes of paths need more hold than the others keep. The SRAMs' views
# launch read data from the falling edge, so no repair sees that an output
# may change right after the rising edge, when the next access starts. Each
# loaded output is launched once more from the rising edge at its clock pin,
# with no clock-to-output time and an early arrival of sram_hold_extra.
# Without it the bin SRAMs' reads into the stream unit missed by 0.020 ns at
# the fast corner (run T20). The scan inputs reach the first flop of each
# chain through a few microns of wire, and read worse on the extracted wires
# than here, so they arrive scan_hold_extra early. The SDC is read anew by
# the next stage.
if {[info exists ::env(SRAM_HOLD_EXTRA)]} {
    set sram_hold_extra $::env(SRAM_HOLD_EXTRA)
}
set sram_outputs 0
foreach cell [get_cells -hier -filter "ref_name =~ sky130_sram_*"] {
    foreach port {0 1} {
        set pins {}
        foreach pin [get_pins -quiet [get_full_name $cell]/dout$port*] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} continue
        set clock_pin [get_pins [get_full_name $cell]/clk$port]
        set_input_delay -min [expr {-$sram_hold_extra}] -clock [get_property $clock_pin clocks] -reference_pin $clock_pin $pins
        incr sram_outputs [llength $pins]
    }
}
puts "hold by class: $sram_outputs SRAM outputs launched from the rising edge too, $sram_hold_extra ns early"
set_input_delay {*}$core -min [expr {-$scan_hold_extra}] $core_scan_inputs
set_input_delay {*}$fabric -min [expr {-$scan_hold_extra}] $fabric_scan_input
puts "hold by class: [llength [concat $core_scan_inputs $fabric_scan_input]] scan inputs $scan_hold_extra ns early"
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement

# An incremental update of the nets that repair touched ran many of them
# over the SRAMs on met5, far over that layer's share, so every net is
# routed again instead.
global_route -congestion_report_file $::env(REPORT_DIR)/route_global.markers

# ANTENNAS
# The partitions' and SRAMs' inputs state a gate area, so wires that end
# on them are counted too.
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/common/save.tcl
