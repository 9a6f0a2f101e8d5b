source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl

open_design
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# The core holds the synthesized cells, the growth of every flop into its
# scan twin, and an allowance for the clock tree and timing repair.
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_flop $inst]} {
        incr flop_count
        set twin [lindex [scan_twin [$master getName]] 0]
        if {$twin ne ""} {
            set twin_master [$db findMaster $twin]
            set scan_growth [expr {$scan_growth + [microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] - $area}]
        }
    }
}
set planned_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance)}]
set core_area [expr {$planned_area / ($target_utilization / 100.0)}]

# OUTLINE
# Smallest width on the step whose 1:2 die leaves the core area inside the margins.
set width $outline_step
while {($width - 2 * $core_margin) * ($height_over_width * $width - 2 * $core_margin) < $core_area} {
    set width [expr {$width + $outline_step}]
}
set height [expr {$height_over_width * $width}]
puts [format "OUTLINE kf_tile cells %.1f um2 (%d flops), scan growth %.1f um2, allowance %.0f%%, core %.1f um2, die %.2f x %.2f um" \
    $cell_area $flop_count $scan_growth [expr {100 * $repair_allowance}] $core_area $width $height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# CHAIN PINS
# Each west input and its east output share one track, so that a tile's east
# edge meets the next tile's west edge straight across the channel.
set west_ports {}
set east_ports {}
foreach {input_prefix output_prefix} $pin_pairs {
    set inputs [ports_matching [list ${input_prefix}*]]
    if {[llength $inputs] == 0} {
        error "no ports named ${input_prefix}*"
    }
    foreach input [lreverse $inputs] {
        set output [string map [list $input_prefix $output_prefix] $input]
        if {[$block findBTerm $output] == "NULL"} {
            error "input $input has no output $output"
        }
        lappend west_ports $input
        lappend east_ports $output
    }
}
set west_ports [lreverse $west_ports]
set east_ports [lreverse $east_ports]
set low [expr {$core_margin + $pin_corner_space}]
set high [expr {$height - $core_margin - $pin_corner_space}]
place_edge_pins $west_ports west 0 $low $high $side_pin_layer
place_edge_pins $east_ports east $width $low $high $side_pin_layer

set unpaired [ports_matching {*}]
foreach port [concat $west_ports $east_ports $north_pins] {
    set unpaired [lsearch -all -inline -not -exact $unpaired $port]
}
if {[llength $unpaired] > 0} {
    error "ports without a place: $unpaired"
}

# NORTH PINS
set middle [expr {$width / 2}]
set index 0
foreach port $north_pins {
    set x [expr {$middle + ($index - ([llength $north_pins] - 1) / 2.0) * $north_pin_step}]
    place_edge_pins [list $port] north $height [expr {$x - 0.5}] [expr {$x + 0.5}] $north_pin_layer
    incr index
}

# EDGE REGISTERS
# Registers that read the west pins stand near the west edge, registers that
# drive the east pins near the east edge. A register that does both (the hit
# bus) is left to the placer.
set input_cells {}
foreach port $west_ports {
    lappend input_cells {*}[registers_ahead [[$block findBTerm $port] getNet]]
}
set output_cells {}
foreach port $east_ports {
    lappend output_cells {*}[registers_behind [[$block findBTerm $port] getNet]]
}
set input_cells [lsort -unique $input_cells]
set output_cells [lsort -unique $output_cells]
set both [lmap cell $input_cells {expr {$cell in $output_cells ? $cell : [continue]}}]
set input_cells [lmap cell $input_cells {expr {$cell in $both ? [continue] : $cell}}]
set output_cells [lmap cell $output_cells {expr {$cell in $both ? [continue] : $cell}}]
set top [expr {$height - $core_margin}]
region_for west_inputs $input_cells \
    [list $core_margin $core_margin [expr {$core_margin + $edge_register_strip}] $top]
region_for east_outputs $output_cells \
    [list [expr {$width - $core_margin - $edge_register_strip}] $core_margin [expr {$width - $core_margin}] $top]
puts "REGIONS west_inputs [llength $input_cells] cells, east_outputs [llength $output_cells] cells, [llength $both] registers on both sides"

save_stage 1_floorplan
