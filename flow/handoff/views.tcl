source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_db $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)

# NETLISTS
# The physical netlist keeps fill and taps with their supply pins, for LVS
# at the chip top. The logical one drops them, as the final stage does.
write_verilog -include_pwr_gnd $out_dir/${top_module}_physical.v
write_verilog -remove_cells $physical_cells $out_dir/$top_module.v

# ABSTRACT
# A partition hands over the LEF that its parent was built with, so only
# the top writes one here.
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
