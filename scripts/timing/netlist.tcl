source [file dirname [info script]]/libraries.tcl

load_level_settings $level
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
require_file layout $::env(LAYOUT_DEF)
read_def $::env(LAYOUT_DEF)
write_verilog -remove_cells $physical_cells $::env(NETLIST)
puts "netlist $::env(NETLIST) from $::env(LAYOUT_DEF)"
puts "done"
