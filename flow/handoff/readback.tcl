# Times a level from its hand-off views alone, in OpenSTA, and prints the
# worst setup and hold slack, to be set beside sign-off's figures.
set views $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set view_corner [dict get {SS slow TT typical FF fast} $corner]

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
# A level's module is its name up to a variant (kf_top-eco1 is a kf_top).
set module [lindex [split $level -] 0]
if {$module eq "kf_top"} {
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_liberty $lib_dir/fakeram7_64x28.lib
    read_liberty $views/kf_tile/kf_tile_$view_corner.lib
}

# DESIGN
read_verilog $views/$level/$level.v
link_design $module
read_spef $views/$level/$level.spef
read_sdc $views/$level/${level}_${mode}_$view_corner.sdc

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "READBACK %s %s %s setup %.1f hold %.1f" $level $mode $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
