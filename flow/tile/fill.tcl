source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
open_stage 10_eco both

# FILL
# Plain fillers only: decap cells added after routing can break the spacing
# to the wires above them. Every gap between the cells and the taps is filled.
filler_placement $filler_masters
global_connect
check_placement -verbose

# CHECKS
set antenna_violations [check_antennas -report_file $results/11_fill_antenna.rpt]
puts "ANTENNA $design: $antenna_violations violations"
drt::check_drc -output_file $results/11_fill_drc.rpt

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage 11_fill
write_db $results/final.odb
write_def $results/final.def
