source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/query.tcl

open_design
set block [ord::get_db_block]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# TILE ROW
# The row of eight tiles along the south edge sets the width. The channel is
# widened from 8 um just enough to keep every tile on the track grid.
set tiles [tiles_in_order]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_step [snap_up [expr {$tile_width + $tile_channel}] $tile_step_grid]
set channel [expr {$tile_step - $tile_width}]
if {$channel > $tile_channel_limit} {
    error "a channel of $channel um is over the $tile_channel_limit um limit"
}
set tile_count [llength $tiles]
set row_west [expr {$core_margin + [snap_up $west_column $tile_step_grid]}]
set row_east [expr {$row_west + ($tile_count - 1) * $tile_step + $tile_width}]
set row_top [expr {$core_margin + $tile_height}]

# OUTLINE
# An L: the bounding box is three times as wide as high, and the northeast
# notch is left out of the die.
set width [snap_up [expr {$row_east + $east_column + $core_margin}] $outline_step]
set height [expr {$width / $width_over_height}]
set notch_x [snap [expr {$width * (1.0 - $notch_width_share)}] $tile_step_grid]
set notch_y [snap [expr {$height * (1.0 - $notch_height_share)}] 0.27]
set seed_queue_master_height [microns [[[ord::get_db] findMaster $seed_queue_master] getHeight]]
if {$notch_y - $core_margin < $row_top + $seed_queue_master_height + 4 * $macro_halo} {
    error "the notch at y = $notch_y um leaves no room for the seed queues above the tile row"
}
puts [format "OUTLINE kf_top die %.2f x %.2f um, notch from (%.3f, %.2f), tiles %.2f x %.2f um at a step of %.3f um (channel %.3f um), row %.2f to %.2f um" \
    $width $height $notch_x $notch_y $tile_width $tile_height $tile_step $channel $row_west $row_east]

set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] $margin \
        [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
        [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# TILES
set index 0
foreach tile $tiles {
    set x [expr {$row_west + $index * $tile_step}]
    place_macro -macro_name [$tile getName] -location [list $x $core_margin] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    incr index
}

# HIT BUFFERS
# Spread along the band north of the tile row, about one per bump pitch,
# with their pin edges toward the feeder in the west.
set hit_buffers [macros_of $hit_buffer_master]
set buffer_width [microns [[[ord::get_db] findMaster $hit_buffer_master] getWidth]]
set buffer_height [microns [[[ord::get_db] findMaster $hit_buffer_master] getHeight]]
set band_west $row_west
set band_east [expr {$notch_x - $core_margin - $macro_halo - $buffer_width}]
set band_bottom [expr {$row_top + $band_gap}]
set band_top [expr {$height - $core_margin - $macro_halo}]
if {$band_top - $band_bottom < $buffer_height} {
    error "the band north of the tiles is lower than a hit buffer"
}
set buffer_y [snap [expr {($band_bottom + $band_top - $buffer_height) / 2}] 2.16]
set buffer_count [llength $hit_buffers]
set index 0
foreach buffer $hit_buffers {
    set x [snap [expr {$band_west + ($index + 0.5) * ($band_east - $band_west) / $buffer_count}] $tile_step_grid]
    place_macro -macro_name [$buffer getName] -location [list $x $buffer_y] -orientation $macro_orientation -exact
    $buffer setPlacementStatus FIRM
    incr index
}

# SEED QUEUES
# Under the notch's south inner edge, where the seed pins are. A queue has a
# pin on every M4 track of its west edge, so each gets a strip west of it
# that the global placer leaves free, where the router fans those wires out.
# The blockage is soft, because the rows' end caps stand in it.
set queue_width [microns [[[ord::get_db] findMaster $seed_queue_master] getWidth]]
# Its pins stand 0.048 um apart, so its y is a multiple of 2.16 um, which keeps
# them on the M4 tracks as well as the rows.
set queue_y [expr {floor(($notch_y - $core_margin - 2 * $macro_halo - $seed_queue_master_height) / 2.16) * 2.16}]
set x [snap_up [expr {$notch_x + $queue_access}] $tile_step_grid]
foreach queue [macros_of $seed_queue_master] {
    place_macro -macro_name [$queue getName] -location [list $x $queue_y] -orientation $macro_orientation -exact
    $queue setPlacementStatus FIRM
    create_blockage -soft -region [list [expr {$x - $queue_access}] [expr {$queue_y - $macro_halo}] \
        $x [expr {$queue_y + $seed_queue_master_height + $macro_halo}]]
    set x [snap_up [expr {$x + $queue_width + $queue_access}] $tile_step_grid]
}

# KEEP-OUTS
# The notch lies outside the die, but the global placer reads only the
# die's bounding box: a hard blockage keeps cells out of it as well.
create_blockage -region [list $notch_x $notch_y $width $height]

# The global placer spreads cells by density alone and leaves some over the
# tiles, which legalization then moves far. A hard blockage over each tile and
# its halo keeps most of them in the band and the columns.
foreach tile $tiles {
    set box [$tile getBBox]
    create_blockage -region [list [expr {[microns [$box xMin]] - $macro_halo}] [microns [$box yMin]] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# Channels between tiles stay free of cells; the tiles' pins meet across them.
for {set index 0} {$index < $tile_count - 1} {incr index} {
    set x [expr {$row_west + $index * $tile_step + $tile_width}]
    create_blockage -region [list $x $core_margin [expr {$x + $channel}] $row_top]
}

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# DATA-FLOW REGIONS
# The feeder's output registers stand in the column west of tile 0, at the
# pins that they drive. The placers keep every other cell out of a region, so
# the region spans only the height of those pins: over the whole column it
# pushed the ring bridge and the returns from tile 0 onto the tile. The merge
# unit has no region for the same reason. Its logic, named apart from its
# registers by synthesis, landed on tile 7, and its pins (tile 7's east edge
# and the track pins) hold it east of the tile row by timing alone.
proc pin_span {inst patterns reach low high} {
    set bottom {}
    set top {}
    foreach iterm [$inst getITerms] {
        if {![pin_matches [[$iterm getMTerm] getName] $patterns]} {
            continue
        }
        set box [$iterm getBBox]
        lappend bottom [microns [$box yMin]]
        lappend top [microns [$box yMax]]
    }
    if {[llength $bottom] == 0} {
        error "[$inst getName] has no pins $patterns"
    }
    return [list [expr {max($low, [tcl::mathfunc::min {*}$bottom] - $reach)}] \
        [expr {min($high, [tcl::mathfunc::max {*}$top] + $reach)}]]
}

set feeder_cells [registers_driving [lindex $tiles 0] $feeder_pins]
lassign [pin_span [lindex $tiles 0] $feeder_pins $region_pin_reach $core_margin $row_top] bottom top
region_for feeder_output $feeder_cells \
    [list $core_margin $bottom [expr {$row_west - $macro_halo}] $top]
puts "REGIONS feeder_output [llength $feeder_cells] cells"

# PINS
set west_ports [ports_matching $west_pins]
place_edge_pins $west_ports west 0 [expr {$core_margin + $pin_corner_space}] [expr {$height - $pin_corner_space}] $side_pin_layer

# The router takes the notch for an obstruction as wide as the notch, so a
# pin that ends on its edge counts as a short and an end-of-line fault that
# no wire can mend. The hit and seed pins therefore stand back from the notch
# by their layer's spacing to wide metal (0.072 um on M4 and M5).
proc notch_setback {layer_name notch_size} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$layer findV55Spacing [dbu $notch_size] [$layer getWidth]])}]
    }
    return [microns $spacing]
}
set notch_size [expr {min($width - $notch_x, $height - $notch_y)}]
set hit_ports [ports_matching $hit_pins]
place_edge_pins $hit_ports east [expr {$notch_x - [notch_setback $side_pin_layer $notch_size]}] \
    [expr {$notch_y + $pin_corner_space}] [expr {$height - $pin_corner_space}] $side_pin_layer
set seed_ports [ports_matching $seed_pins]
place_edge_pins $seed_ports north [expr {$notch_y - [notch_setback $edge_pin_layer $notch_size]}] \
    [expr {$notch_x + $pin_corner_space}] [expr {$width - $pin_corner_space}] $edge_pin_layer
set track_ports [ports_matching $track_pins]
place_edge_pins $track_ports south 0 [expr {$row_east + $macro_halo}] [expr {$width - $pin_corner_space}] $edge_pin_layer
# clk enters the middle channel, between tiles 3 and 4.
set clock_x [expr {$row_west + ($tile_count / 2 - 1) * $tile_step + $tile_width + $channel / 2}]
place_edge_pins [list $clock_pin] south 0 [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}] $edge_pin_layer

set placed [concat $west_ports $hit_ports $seed_ports $track_ports [list $clock_pin]]
set unplaced {}
foreach port [ports_matching {*}] {
    if {$port ni $placed} {
        lappend unplaced $port
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

save_stage 1_floorplan
