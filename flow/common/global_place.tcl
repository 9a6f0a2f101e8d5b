source $::env(FLOW_DIR)/common/setup.tcl
open_stage 3_scan_swap

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density -overflow $place_overflow

save_stage 4_global_place
