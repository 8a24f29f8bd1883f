source $::env(PROJECT_ROOT)/flow/lib/settings.tcl

read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST)

# FUNCTIONAL COPY
# The RTL ties scan_out low and the chains are stitched only after synthesis,
# so both sides are compared without these ports. Taps carry no logic.
set block [ord::get_db_block]
set scan_outputs [lsearch -all -inline -glob [lmap terminal [$block getBTerms] {$terminal getName}] {scan_out*}]
foreach name $scan_outputs {
    set terminal [$block findBTerm $name]
    $terminal disconnect
    odb::dbBTerm_destroy $terminal
}
puts "functional copy: [llength $scan_outputs] scan outputs removed"
write_verilog -remove_cells $tap_cell $::env(FUNCTIONAL_NETLIST)
