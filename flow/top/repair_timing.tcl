source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/top/query.tcl
source $flow_dir/top/clock.tcl
set ::clock_tree_built 1
open_stage 7_clock_tree both

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# PORT BUDGETS
# The ports are repaired against the flat block's mean arrival as well.
read_repair_constraints {slow fast}
estimate_parasitics -placement

# REPAIR
# The ring domain's hold uncertainty of 600 ps and the SRAM inputs' hold
# times are met here, at the slow and the fast corner together. The ring
# paths need about 600 ps of padding at the fast corner, so the kit's delay
# cells, which the flow otherwise bars, are allowed for it.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
buffer_bare_ports
join_regions [dbu $region_reach]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner {slow fast} {
    report_block_clock [tiles_in_order] $corner
}
report_clock_skew
report_clock_skew -hold
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures 8_repair_timing

save_stage 8_repair_timing
