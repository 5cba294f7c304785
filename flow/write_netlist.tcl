# ==============================================================================
# write_netlist.tcl : netlists of a placed stage for equivalence
# ==============================================================================

source flow/settings.tcl

read_db $::env(STAGE_ODB)
write_verilog $::env(PLACED_NETLIST)

# ------------------------------------------------------------------------------
# Functional copy
# ------------------------------------------------------------------------------

# The RTL ties the scan outputs low while the stitched chains drive them, so
# the functional copy loses these ports. Their nets stay as inner wires.
set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != $scan_chains} {
    error "write_netlist: $removed scan outputs found, $scan_chains expected"
}

write_verilog $::env(FUNCTIONAL_NETLIST)
puts "write_netlist: $removed scan outputs left out of the functional copy"
