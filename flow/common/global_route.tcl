source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
open_stage 7_clock_tree both

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# ROUTES
global_route -verbose -allow_congestion -congestion_report_file $results/8_global_route_congestion.rpt
estimate_parasitics -global_routing

# REPORTS
report_clock_skew
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures 8_global_route


save_stage 8_global_route
