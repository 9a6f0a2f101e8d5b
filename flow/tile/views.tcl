source $::env(FLOW_DIR)/common/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(BLOCK_VIEWS)

read_libraries [dict get $corner_names $corner]
read_db $results/final.odb

# The views are written in the functional mode, without the input drivers,
# which the model would count into every arc.
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

# PARASITICS
# The routed tile is extracted once, by OpenROAD, and each corner reads the
# same file, since the platform has one set of rules.
read_spef $results/final.spef

write_timing_model -library_name kf_tile_$corner -cell_name kf_tile $views/kf_tile_$corner.lib

# The abstract blocks every layer that the tile uses over its whole outline,
# so the top crosses it on M6 and M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/kf_tile.lef
}
