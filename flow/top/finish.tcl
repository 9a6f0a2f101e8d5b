source $::env(FLOW_DIR)/common/setup.tcl
open_stage 11_eco

# FILL
# Every gap in the rows gets a filler cell. Decap cells stay out, since they
# could break spacing to the wires that are already there.
filler_placement $filler_masters
global_connect
check_placement -verbose

# CHECKS
set faults [wiring_faults]
puts "WIRING $design: $faults faults by metal alone"
detailed_route -check_only -output_drc $results/final_drc.rpt

save_stage final
