source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
open_stage 6_detail_place both
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers.
# The tree is routed on the upper clock layer, so it is estimated there.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TREE
# The tree builder and the scan order connect the spare flops, which must
# not be dont_touch for it.
release_spare_flops
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
join_regions [dbu $region_reach]
detailed_placement

# SCAN ORDER
set segments {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set input [$block findBTerm [format $scan_in_pattern $chain]]
    set output [$block findBTerm [format $scan_out_pattern $chain]]
    lappend segments [chain_segment [$input getNet] [bterm_center $input] $output]
    lappend scan_outputs [$output getName]
}
cut_by_leaf $segments [spare_flops]
remove_idle_drivers
name_port_nets $scan_outputs
hold_spares

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean clock arrival, which exists only once the
# tree stands, so the SDC is read again before the repairs.
set ::clock_tree_built 1
read_mode_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
join_regions [dbu $region_reach]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_latency
report_clock_skew
report_clock_skew -hold
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures 7_clock_tree

save_stage 7_clock_tree
