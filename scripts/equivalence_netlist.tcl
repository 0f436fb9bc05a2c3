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
write_verilog $::env(NETLIST_CUT)
