set macro_masters {}
set block_masters {}

# FLOORPLAN
set target_utilization 58.0     ;# percent of the core at the end of the flow
set repair_allowance   0.10     ;# share of the scan netlist area kept for the clock tree and repair
set height_over_width  2.0
set core_margin        1.08     ;# four rows
set outline_step       0.54     ;# die width step, ten sites
set tap_distance       25.0     ;# the kit asks for a tap within 30 um

# Chain pins, west inputs and east outputs at the same offsets, listed from north to south.
set pin_pairs {
    ring_in_  ring_out_
    hin_      hout_
    sin_      sout_
    scan_in   scan_out
    tin_      tout_
}
set side_pin_layer  M4
set north_pin_layer M5
set north_pins      {rst_n clk scan_en}   ;# west to east, clk in the middle
set north_pin_step  2.0
set pin_corner_space 2.0
set edge_register_strip 8.0     ;# width of the input and output register regions

# POWER
set supply_layer       M5
set supply_strap_width 0.12
set supply_strap_space 0.072
set supply_strap_pitch 5.4

# SCAN
set scan_chain_count 96
set scan_chain_limit 900        ;# flops, tiles and top together
set scan_top_reserve 100        ;# flops a chain may hold in the top's own segment
set scan_slice_flops 8           ;# flops of one chain in each slice along x
set scan_in_pattern  {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}

# PLACEMENT
set place_overflow 0.10
set place_density 0.70
set setup_margin   5.0       ;# ps kept in hand by the repair at placement, for the wires to come
set port_buffer_cell BUFx4_ASAP7_75t_R   ;# for a port whose buffer a repair took out
set region_reach   1.0       ;# um around a region whose cells join it before legalization

# SPARES
# One island of each mix stands at every point of the grid that has room.
set spare_prefix spare_
set spare_tie    TIELOx1_ASAP7_75t_L
set spare_island {
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    INVx1_ASAP7_75t_R    2
    AOI21x1_ASAP7_75t_R  1
    NAND2x1_ASAP7_75t_L  1
    NOR2x1_ASAP7_75t_L   1
    INVx1_ASAP7_75t_L    1
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_R  1
    XOR2x2_ASAP7_75t_R   1
    BUFx12f_ASAP7_75t_R  1
    HB4xp67_ASAP7_75t_R  2
    HB1xp67_ASAP7_75t_R  1
    SDFHx1_ASAP7_75t_R   1
}
set spare_pitch  {13.824 14.04}   ;# um, x and y
set spare_side_pitch {}
set spare_keepout_regions {west_inputs east_outputs}   ;# pin-access strips at the west and east edges
set spare_clock  clk
set spare_enable scan_en

# ROUTING
set signal_layers {M2 M5}
set clock_layers  {M4 M5}

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew   50.0       ;# ps, against the specification's 80
set clock_max_slew   45.0       ;# ps at the slow corner, against 60 at typical
set hold_margin      10.0       ;# ps
set hold_delay_cells {*/HB*xp67_ASAP7_75t_R}

# ECO
set eco_input        9_detail_route
set eco_stage        10_eco
set eco_setup_margin 5.0        ;# ps, on extracted wires
set eco_hold_margin  10.0       ;# ps, at both corners
set recovery_guard   6.0        ;# ps kept above the margin when a hold buffer is taken out

# FILL
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
