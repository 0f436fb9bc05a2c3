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
# spare flop drives only the scan input of the next flop in its chain, which
# scan_en = 0 leaves unread. The copy goes without them: each chain is joined
# past its spare flops, and the spare cells and their tie nets are removed.
# A spare cell whose output drives anything but a scan input has been taken
# into use, and stays.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    set bypass ""
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            if {$load eq $term} continue
            if {[[$load getMTerm] getName] ne "SCD" && ![string match spare_* [[$load getInst] getName]]} {
                set used 1
            }
        }
        foreach port [[$term getNet] getBTerms] {
            set used 1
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
