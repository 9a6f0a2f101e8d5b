source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/top/query.tcl
source $flow_dir/top/clock.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
open_stage 6_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TILE TRUNK
# The tiles' clock pins sit in the middle of their north edges. A binary
# trunk of equal branches runs along the row's north side, so every tile pin
# sees the same buffers and the same length of wire from the trunk's root
# above the middle channel.
set tiles [tiles_in_order]
set clock_port_net [[$block findBTerm clk] getNet]
set tile_pins {}
foreach tile $tiles {
    set pin [$tile findITerm clk]
    $pin disconnect
    lappend tile_pins [list $pin [lindex [iterm_center $pin] 0]]
}
set row_top [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
set trunk_y [snap_to_row [expr {$row_top + [dbu $macro_halo]}]]
set trunk_root [trunk_branch $tile_pins $trunk_y 0]
puts "TRUNK [llength $trunk_cells] buffers of $trunk_master at y = [microns $trunk_y] um"

# MEMORIES OFF THE TREE
# The tree builder would put the SRAMs on a tree of their own and clock them
# far ahead of the registers, so their clock pins are taken off the clock
# now and joined to the register tree's nearest leaf afterwards.
set memories [concat [macros_of $hit_buffer_master] [macros_of $seed_queue_master]]
foreach memory $memories {
    [$memory findITerm $memory_clock_pin] disconnect
}

# REGISTER TREES
# Both clocks get their trees here: clk for the top's own registers and
# clock gates, ring_clk for the ring bridge.
detailed_placement
release_spare_flops
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -buf_list $clock_tree_buffers -root_buf $clock_root_buffer
[$trunk_root findITerm A] connect $clock_port_net

foreach memory $memories {
    set leaf [hang_on_tree $memory $memory_clock_pin $clock_port_net]
    puts "MEMORY [$memory getName] clocked beside [$leaf getName]"
}
global_connect
detailed_placement

# SCAN ORDER
# The compute segments run from tile 7's scan outputs to the scan output
# ports, and are cut again from their flops by leaf. The ring chain keeps its
# flops and its edge order.
set sync_stages {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [is_sync_first_stage $inst $asynchronous_inputs]} {
        lappend sync_stages $inst
    }
}
set segments {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set head [[lindex $tiles end] findITerm [format $scan_out_pattern $chain]]
    set output [$block findBTerm [format $scan_out_pattern $chain]]
    lappend segments [chain_segment [$head getNet] [iterm_center $head] $output]
    lappend scan_outputs [$output getName]
}
cut_by_leaf $segments [concat $sync_stages [spare_flops]]
order_chains_by_leaf
name_port_nets $scan_outputs
hold_spares

set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# BALANCE
# Tile registers are clocked at the tile pin plus the tile's own insertion
# delay. The branch that arrives earlier on average, the register tree or the
# trunk, gets buffers in front of it until the two means meet.
balance_trunk $trunk_root $clock_port_net $tiles
foreach cell $trunk_cells {
    set_dont_touch $cell
}
global_connect
report_block_clock $tiles

save_stage 7_clock_tree
