source $::env(PROJECT_ROOT)/flow/lib/settings.tcl

read_db $::env(PLACED_DB)

# Fill cells carry no logic, and a routed top holds two million of them.
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters $::env(NETLIST)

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
write_verilog -remove_cells [concat $tap_cell $fill_masters] $::env(FUNCTIONAL_NETLIST)
