source $::env(PROJECT_ROOT)/flow/lib/start.tcl
source $flow_dir/clocks.tcl

read_corner_libraries $timing_corners
open_stage 2_place
read_modes $timing_modes $timing_corners
set_layout_rc
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# MERGE BANK CLOCK PINS
# Both banks are taken off the core clock net while the tree is built, so
# that the tree builder does not put them on a macro tree of their own.
set block [ord::get_db_block]
set bank_clocks {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $merge_bank_master} continue
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_name [[$iterm getMTerm] getName]
        set pin [get_pins -of_objects [get_cells [$instance getName]] -filter "name == $pin_name"]
        if {![get_property $pin is_clock]} continue
        lappend bank_clocks [list [$instance getName] $pin_name core_clk]
        $iterm disconnect
    }
}
puts "merge bank clocks: [llength $bank_clocks] pins taken off the core clock net"

# CLOCK TREE
# Trees grow below the core and cfg clock muxes and from the scan clock pin
# to every mux. Each channel clock drives its partition's pin from its mux
# beside the pin and needs no tree.
set clock_tree_nets {}
foreach port {core_clk cfg_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                lappend clock_tree_nets [[$output getNet] getName]
            }
        }
    }
}
lappend clock_tree_nets [[[$block findBTerm $scan_clock_port] getNet] getName]
if {![run_hook clock_tree]} {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $clock_tree_nets
}
attach_macro_clocks $bank_clocks $macro_clock_buffer $macro_clock_offset

# CHANNEL CLOCK DRIVERS
set dbu [$block getDbUnitsPerMicron]
set channel_partitions {}
foreach channel {0 1 2 3 4 5 6 7} {
    set mux [clock_mux ch_clk$channel]
    set partition_pin [get_pins -of_objects [get_nets -of_objects [mux_output $mux]] -filter "direction == input"]
    set partition_iterm [[ord::get_db_block] findITerm [get_full_name $partition_pin]]
    lassign [$partition_iterm getAvgXY] found pin_x pin_y
    dict set channel_partitions $channel [get_cells -of_objects $partition_pin]
    set driver [insert_buffer -load_pins $partition_pin -buffer_cell $channel_clock_driver \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name ch_clk_driver$channel -net_name ch_clk_pin$channel]
    set_dont_touch $driver
}

# CLOCK BALANCE
# cfg_clk has a short tree of its own in the short leg, and its registers
# exchange data with core_clk's as synchronous paths. A chain of buffers
# under its mux delays the tree to the middle of core_clk's window across
# both levels at SS.
set ::clock_tree_built 1
read_modes $timing_modes $timing_corners
estimate_parasitics -placement
set_mode [corner_mode func slow]

set core_middle [window_middle core_clk [corner_scene func slow] 1]
set cfg_mux [clock_mux cfg_clk]
delay_chain [get_name [get_nets -of_objects [mux_output $cfg_mux]]] {} $cfg_mux $core_middle \
    [list window_middle cfg_clk [corner_scene func slow]] $clock_balance_buffer cfg_clk_delay

# In shift mode both clock pins of a partition take scan_clk, the core pin at
# the end of the core tree and the channel pin through its mux and driver,
# well ahead of the core pin. The partition's crossings have no exceptions in
# that mode, only a hold margin for this balance, so each channel mux gets its
# scan clock through a chain that brings the channel pin to the core pin's
# arrival. The functional clocks do not pass these chains.
set_mode [corner_mode shift slow]
foreach channel {0 1 2 3 4 5 6 7} {
    set mux [clock_mux ch_clk$channel]
    set scan_pins {}
    set scan_net ""
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [clock_ports [$iterm getNet]] ne $scan_clock_port} {
            continue
        }
        # The tree builder may feed the mux's two scan inputs from two leaves.
        # Both go on the first one's net, so that one chain serves them.
        if {$scan_net eq ""} {
            set scan_net [$iterm getNet]
        } elseif {[$iterm getNet] ne $scan_net} {
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $scan_net
            release_clock_leaf $old_net
        }
        lappend scan_pins [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
    }
    set partition [dict get $channel_partitions $channel]
    set core_pin [get_pins [get_full_name $partition]/core_clk]
    set channel_pin [get_pins [get_full_name $partition]/ch_clk]
    delay_chain {} $scan_pins $mux [pin_arrival $core_pin [corner_scene shift slow]] \
        [list pin_arrival $channel_pin [corner_scene shift slow]] $clock_balance_buffer scan_clk_delay$channel
}
array unset ::scan_clock_cache

# PROPAGATED CLOCKS
# The port budgets follow the tree as the chains left it, so both modes are
# read again, once the wires are estimated: the shift mode's channel budgets
# take a number measured as they are read.
estimate_parasitics -placement
read_modes $timing_modes $timing_corners
report_clock_tree 3_cts
report_clock_levels 3_cts

# REPAIR
repair_design
if {![run_hook cts_repair]} {
    repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_clock_tree 3_cts
report_clock_levels 3_cts
report_stage_timing 3_cts
report_scene_timing 3_cts
report_port_families 3_cts $port_families
check_constraint_coverage
check_macro_placement
check_supply_pins
save_stage 3_cts
