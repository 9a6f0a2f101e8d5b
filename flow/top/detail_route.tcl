source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
open_stage 9_global_route both

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# ROUTES
# Signals and clocks stay on M2 to M7. M8 and M9 carry the supply mesh only.
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $results/10_detail_route_drc.rpt -verbose 1
set faults [wiring_faults]
puts "WIRING $design: $faults faults by metal alone"

save_stage 10_detail_route

# REPORTS
# Extraction drops the router's patches from the database, so it follows the
# save and serves the reports alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/10_detail_route.spef
read_spef $results/10_detail_route.spef
report_clock_skew
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures 10_detail_route
