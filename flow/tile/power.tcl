source $::env(FLOW_DIR)/common/setup.tcl
open_stage 1_floorplan

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under the rows, and vertical M5 straps, which are the
# tile's supply pins. The top reaches them from its M6 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $supply_layer -width $supply_strap_width \
    -spacing $supply_strap_space -pitch $supply_strap_pitch -offset [expr {$supply_strap_pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $supply_layer]
pdngen

save_stage 2_power
