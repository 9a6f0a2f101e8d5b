source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/spares.tcl
open_stage 5_scan_stitch
set block [ord::get_db_block]
hold_spares

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# PORTS AND LIMITS
buffer_ports
repair_design

# Buffers that the repairs put on long nets can land over a macro or a
# blockage, so the cells are legalized before the setup repair as well as
# after it, which then times them where they stand.
join_regions [dbu $region_reach]
detailed_placement
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports

# LEGALIZATION
join_regions [dbu $region_reach]
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage_figures 6_detail_place

save_stage 6_detail_place
