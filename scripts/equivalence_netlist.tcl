read_db $::env(DB_IN)
write_verilog $::env(NETLIST_OUT)

# SCAN OUTPUTS
# The RTL ties them low and the chains drive them, so the copy for the
# equivalence check goes without these ports, as does the reference.
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
    if {[string match "$::env(SCAN_OUTPUT)\\\[*" [$port getName]] || [$port getName] eq $::env(SCAN_OUTPUT)} {
        odb::dbBTerm_destroy $port
        incr removed
    }
}
if {!$removed} {
    error "no port $::env(SCAN_OUTPUT) in $::env(DB_IN)"
}

# SPARE CELLS
# Spare gates have their inputs tied and their outputs open, and an unused
# spare flop, whose D is still on its tie net, drives only the next link of
# its chain, which scan_en = 0 leaves unread. The copy goes without them:
# each chain is joined past its unused spare flops, through any buffers that
# repair put on the link, and the unused spare cells and their tie nets are
# removed. A spare gate whose output has a load, or a spare flop whose D has
# left its tie net, has been taken into use and stays.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    set d [$inst findITerm D]
    if {$d ne "NULL"} {
        set used [expr {[$d getNet] eq "NULL" || ![string match spare_* [[$d getNet] getName]]}]
    } else {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"
                && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
                set used 1
            }
        }
    }
    if {$used} continue
    set q [$inst findITerm Q]
    set scd [$inst findITerm SCD]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
        set source [$scd getNet]
        foreach load [[$q getNet] getITerms] {
            if {$load ne $q} {
                $load disconnect
                $load connect $source
            }
        }
    }
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    incr spares
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "equivalence: $spares spare cells taken out of the copy"
write_verilog $::env(NETLIST_CUT)
