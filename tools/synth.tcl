set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
# Flops come from LVT alone, and SLVT adds only combinational cells and buffers.
foreach group {SEQ INVBUF AO OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {INVBUF AO OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}

# DFFHQx4 has no scan twin, and scan flops are put in by the layout flow.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# DESIGN RULES
# Registers are kept by name and polarity, so the RTL check and equivalence can pair them.
set_design_rules -same_polarity -rebuild {adders products}
set_register_policy keep
set_keep_registers

# SOURCES
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# Clock gates that are always enabled would otherwise be swept.
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize
report_results
report_cell_usage > [file rootname $netlist].cells
report_checks -path_count 20 > [file rootname $netlist].paths
write_netlist $netlist
