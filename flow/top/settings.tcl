set macro_masters {fakeram7_256x32 fakeram7_64x28}
set block_masters {kf_tile}

# FLOORPLAN
set width_over_height  3.0
set notch_width_share  0.35     ;# northeast corner kept for the link receiver
set notch_height_share 0.30
set core_margin        2.16
set outline_step       6.48     ;# width step that keeps the height on the 2.16 um grid
set tile_channel       8.0
set tile_channel_limit 10.0
set tile_step_grid     0.432    ;# tiles on the site and M1 to M5 track grids
set west_column        25.0     ;# feeder output registers, ring bridge, west pins
set east_column        40.0     ;# merge unit, track pins
set macro_halo         2.16
set region_pin_reach   10.0     ;# a data-flow region reaches this far beyond the tile pins it serves
set band_gap           10.8     ;# tile row to the hit buffers, for the clock trunk
set hit_buffer_master  fakeram7_256x32
set seed_queue_master  fakeram7_64x28
set queue_access       12.0     ;# free strip west of each seed queue for its pins
set macro_orientation  R0       ;# fakeram pins are on the west edge: toward the feeder
set tap_distance       25.0
set row_min_width      14.0     ;# shorter rows beside macros would get no tap
set pin_corner_space   4.0
set side_pin_layer     M4
set edge_pin_layer     M5

# Pins of each edge, first group at the low end of the edge.
set west_pins  {scan_in* scan_out* scan_en rst_n ring_in* ring_out* ring_rst_n ring_clk}
set hit_pins   {bx_start hit_*}
set seed_pins  {seed*}
set track_pins {trk_*}
set clock_pin  clk

# Tile 0 pins fed by the feeder's output registers.
set feeder_pins {hin_* sin_*}
set asynchronous_inputs {rst_n ring_rst_n}

# POWER
# The bumps and the M9 straps under them are set in bump_plan.tcl, which the
# sign-off's supply sources are generated from.
# Layer, width, spacing, pitch and offset of the core straps. The M5 offset
# puts a pair at 24 um, beside the clock leaves at the west end of tile 0's
# rows, and the M8 offset lays one VSS and one VDD strap across each seed
# queue, whose own M7 straps end at its outline.
set straps {
    M5 0.12  0.072 5.4  0.24
    M6 0.288 0.096 5.4  1.35
    M7 0.544 0.544 10.8 5.4
    M8 2.0   2.0   10.8 7.48
}
set macro_strap_pitch 2.16      ;# M5 over the fakeram M4 supply pins
set queue_strap_pitch 2.16      ;# M6 and M7 over the seed queues

# SCAN
set scan_chain_count 96
set scan_chain_limit 900
set ring_chain       96
set ring_clock       ring_clk
set scan_slice_flops 8           ;# flops of one chain in each slice along x
set scan_in_pattern  {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}

# PLACEMENT
set place_overflow 0.03     ;# cells left over the tiles at a higher overflow are moved far by legalization
set place_density 0.60
set setup_margin   5.0       ;# ps kept in hand by the repair at placement, for the wires to come
set port_buffer_cell BUFx4_ASAP7_75t_R   ;# for a port whose buffer a repair took out
set region_reach   3.0       ;# um around a region whose cells join it before legalization

# SPARES
# One island of each mix stands at every point of the grid that has room.
set spare_prefix spare_
set spare_tie    TIELOx1_ASAP7_75t_L
set spare_island {
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    INVx1_ASAP7_75t_R    2
    AOI21x1_ASAP7_75t_R  1
    OAI21x1_ASAP7_75t_R  1
    XOR2x2_ASAP7_75t_R   1
    BUFx12f_ASAP7_75t_R  1
    HB4xp67_ASAP7_75t_R  2
    HB1xp67_ASAP7_75t_R  1
    SDFHx1_ASAP7_75t_R   1
}
set spare_pitch  {44.0 28.0}   ;# um, x and y
set spare_side_pitch {20.0 20.0}   ;# west and east columns beside the tile row
set spare_keepout_regions {}
set spare_clock  clk
set spare_enable scan_en

# ROUTING
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# CLOCK TREE
set clock_wire_layer   M5
set trunk_master       BUFx16f_ASAP7_75t_SL
set clock_tree_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_pad_master   BUFx4f_ASAP7_75t_L
set memory_clock_pin   clk
set clock_max_skew     40.0       ;# ps among the top's registers, against 100 for the block
set clock_max_slew     45.0       ;# ps at the slow corner, against 60 at typical
set clock_cluster_size 24
set hold_margin        10.0       ;# ps, at the slow and the fast corner
set route_setup_margin 15.0       ;# ps on global routes, against the 10 to 15 ps that sign-off reads worse
set hold_delay_cells   {*/HB*xp67_ASAP7_75t_R}
set ring_hold_guard_share 0.02  ;# of ring_clk's hold uncertainty, for the timer's delay-cell chains

# ECO
set eco_input        10_detail_route
set eco_stage        11_eco
set eco_setup_margin 5.0        ;# ps, on extracted wires
set eco_hold_margin  10.0       ;# ps, at both corners
set recovery_guard   6.0        ;# ps kept above the margin when a hold buffer is taken out

# FINISH
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
