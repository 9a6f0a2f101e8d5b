source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/spares.tcl
open_stage 3_scan_swap

# SPARES
# The islands stand before the cells are spread, so the placer works round
# them, and the stitch stage finds their flops with the rest.
place_spares

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density -overflow $place_overflow

save_stage 4_global_place
