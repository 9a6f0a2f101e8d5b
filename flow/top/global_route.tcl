source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/top/query.tcl
source $flow_dir/top/clock.tcl
set ::clock_tree_built 1
open_stage 8_repair_timing both

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# ROUTES
global_route -verbose -congestion_report_file $results/9_global_route_congestion.rpt
estimate_parasitics -global_routing
read_repair_constraints {slow fast}
estimate_parasitics -global_routing

# REPAIR ON ROUTED ESTIMATES
# The routes lengthen the clock tree's wires more than the data's, so setup
# is repaired again on them. Hold is not: these estimates put the top's
# registers up to 100 ps later against the tiles than extraction does, and
# the ECO stage repairs hold on the extracted routes.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
buffer_bare_ports
join_regions [dbu $region_reach]
detailed_placement
global_route -end_incremental -congestion_report_file $results/9_global_route_incremental.rpt
estimate_parasitics -global_routing

# REPORTS
report_clock_skew
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures 9_global_route

save_stage 9_global_route
