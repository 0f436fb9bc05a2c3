source flow/common/open.tcl

estimate_parasitics -placement

# PORTS
buffer_ports -inputs -outputs

# DESIGN RULES
# Slew, capacitance and fanout first, which also builds the scan_en tree.
repair_design

# CONSTANT OUTPUTS
# Repair takes an output behind a tie cell for one that never switches and
# leaves its buffer as small as synthesis made it, but sign-off still holds
# the port to its slew limit. Such buffers are sized up and kept.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
    foreach term [[$port getNet] getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [[[$source getInst] getMaster] getName] eq $tie_cell} {
                replace_cell [$inst getName] $tied_output_buffer
                set_dont_touch [$inst getName]
                puts "repair: [$port getName] is tied, its buffer [$inst getName] is now $tied_output_buffer"
            }
        }
    }
}

# SETUP
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

source flow/common/save.tcl
