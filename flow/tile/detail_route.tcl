source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
open_stage 8_global_route both

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ROUTES
# Wires stay between the lowest and highest signal layers. M1 is reached only
# inside the cells' own pins.
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -output_drc $results/9_detail_route_drc.rpt \
    -verbose 1

# ANTENNAS
set antenna_violations [check_antennas -report_file $results/9_detail_route_antenna.rpt]
puts "ANTENNA $design: $antenna_violations violations"

save_stage 9_detail_route

# REPORTS
# Extraction drops the router's patches from the database, so it follows the
# save and serves the reports alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/9_detail_route.spef
read_spef $results/9_detail_route.spef
report_clock_skew
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures 9_detail_route
