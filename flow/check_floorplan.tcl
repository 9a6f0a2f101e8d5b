source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
if {$design eq "kf_top"} {
    source $flow_dir/top/query.tcl
}

# TARGETS
# Figures of the specification's floorplan and scan sections, held here
# apart from the flow's settings so that a changed setting is caught too.
set target [dict create \
    tile_utilization     58.0 \
    tile_height_ratio    2.0 \
    top_width_ratio      3.0 \
    notch_width_share    0.35 \
    notch_height_share   0.30 \
    channel_limit        10.0 \
    chain_limit          900 \
    compute_chains       96 \
    tiles                8 \
    tile_top_layer       M5 \
    top_top_layer        M7 \
    top_supply_layer     M9 \
    edge_register_reach  10.0 \
    slvt_share           25.0]
set ratio_tolerance 0.005
set share_tolerance 0.01

set failures 0
proc verdict {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc close_to {value wanted tolerance} {
    return [expr {abs($value - $wanted) <= $tolerance * abs($wanted)}]
}

proc box_overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc port_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm == "NULL"} {
        return {}
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc port_layer {name} {
    return [[[port_box $name] getTechLayer] getName]
}

# Side of the die that a port lies on, with its coordinate along that side.
proc port_side {name} {
    set box [port_box $name]
    if {$box eq ""} {
        return {none 0}
    }
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} {
        return [list west [$box yMin]]
    }
    if {[$box xMax] == [$die xMax]} {
        return [list east [$box yMin]]
    }
    if {[$box yMin] == [$die yMin]} {
        return [list south [$box xMin]]
    }
    if {[$box yMax] == [$die yMax]} {
        return [list north [$box xMin]]
    }
    return [list inner [$box xMin]]
}

# LOAD
foreach file [lef_files] {
    read_lef $file
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# UTILIZATION
# Cells and taps over the rows, which are the core less what macros and
# their halos take.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set cells 0
set slvt_cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    # Fill and decap cells are added after routing, so they count in neither
    # the utilization nor the Vt share.
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
verdict [expr {$unplaced == 0}] placed "$unplaced cells unplaced"
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
verdict [expr {$slvt_share <= [dict get $target slvt_share]}] slvt [format "%.1f%% of %d cells" $slvt_share $cells]

if {$design eq "kf_tile"} {
    # The placed tile keeps the repair allowance of the outline in hand.
    set high [dict get $target tile_utilization]
    set low [expr {$high / (1.0 + $repair_allowance) - 3.0}]
    verdict [expr {$target_utilization == $high}] utilization_setting "flow aims at $target_utilization%"
    verdict [expr {$utilization <= $high && $utilization >= $low}] utilization \
        [format "%.1f%% placed, between %.1f%% and %.1f%% wanted" $utilization $low $high]
} else {
    verdict [expr {$utilization <= 100.0 * $place_density}] utilization \
        [format "%.1f%% of the rows, placement density %.0f%%" $utilization [expr {100.0 * $place_density}]]
}

# OUTLINE
set corners [lsort -unique [die_outline]]
if {$design eq "kf_tile"} {
    set ratio [expr {$die_height / $die_width}]
    verdict [expr {[llength $corners] == 4 && [close_to $ratio [dict get $target tile_height_ratio] $ratio_tolerance]}] outline \
        [format "%.2f x %.2f um, height over width %.4f" $die_width $die_height $ratio]
} else {
    set ratio [expr {$die_width / $die_height}]
    set inner {}
    foreach corner $corners {
        lassign $corner x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            lappend inner $corner
        }
    }
    set notch_ok 0
    if {[llength $corners] == 6 && [llength $inner] == 1} {
        lassign [lindex $inner 0] notch_x notch_y
        set width_share [expr {double([$die xMax] - $notch_x) / [$die dx]}]
        set height_share [expr {double([$die yMax] - $notch_y) / [$die dy]}]
        set notch_ok [expr {[lsearch -exact $corners [list [$die xMax] [$die yMax]]] < 0
            && [close_to $width_share [dict get $target notch_width_share] $share_tolerance]
            && [close_to $height_share [dict get $target notch_height_share] $share_tolerance]}]
        set notch_text [format "notch %.3f of the width by %.3f of the height" $width_share $height_share]
    } else {
        set notch_text "die has [llength $corners] corners, not an L"
    }
    verdict [expr {$notch_ok && [close_to $ratio [dict get $target top_width_ratio] $ratio_tolerance]}] outline \
        [format "%.2f x %.2f um bounding box, width over height %.4f, %s" $die_width $die_height $ratio $notch_text]
}

# ROUTING LAYERS
set signal_top [lindex $signal_layers 1]
set supply_top ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$supply_top eq "" || [layer_number $layer] > [layer_number $supply_top]} {
                set supply_top $layer
            }
        }
    }
}
set pin_top ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set layer [port_layer [$bterm getName]]
    if {$pin_top eq "" || [layer_number $layer] > [layer_number $pin_top]} {
        set pin_top $layer
    }
}
if {$design eq "kf_tile"} {
    set wanted_signal [dict get $target tile_top_layer]
    set wanted_supply [dict get $target tile_top_layer]
} else {
    set wanted_signal [dict get $target top_top_layer]
    set wanted_supply [dict get $target top_supply_layer]
}
verdict [expr {[layer_number $signal_top] <= [layer_number $wanted_signal]
    && [layer_number [lindex $clock_layers 1]] <= [layer_number $wanted_signal]
    && [layer_number $pin_top] <= [layer_number $wanted_signal]}] signal_layers \
    "routing up to $signal_top, clock up to [lindex $clock_layers 1], pins up to $pin_top, limit $wanted_signal"
verdict [expr {$supply_top eq $wanted_supply}] supply_layers "grid ends on $supply_top, wanted $wanted_supply"

# PINS
if {$design eq "kf_tile"} {
    set pairs 0
    set misses {}
    foreach {input_prefix output_prefix} $pin_pairs {
        foreach bterm [$block getBTerms] {
            set input [$bterm getName]
            if {![string match ${input_prefix}* $input] || [$bterm getIoType] ne "INPUT"} {
                continue
            }
            set output [string map [list $input_prefix $output_prefix] $input]
            lassign [port_side $input] input_side input_offset
            lassign [port_side $output] output_side output_offset
            if {$input_side ne "west" || $output_side ne "east" || $input_offset != $output_offset
                || [port_layer $input] ne "M4" || [port_layer $output] ne "M4"} {
                lappend misses "$input/$output"
            }
            incr pairs
        }
    }
    verdict [expr {$pairs > 0 && [llength $misses] == 0}] pin_pairs \
        "$pairs west inputs with east outputs at the same offsets on M4, misplaced: [lrange $misses 0 5]"
    set misses {}
    foreach port $north_pins {
        lassign [port_side $port] side offset
        if {$side ne "north" || [port_layer $port] ne "M5"} {
            lappend misses $port
        }
    }
    set clock_box [port_box clk]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    verdict [expr {[llength $misses] == 0 && abs($clock_x - $middle) <= [dbu 0.1]}] north_pins \
        [format "clk %.3f um from the middle of the north edge, misplaced: %s" [microns [expr {abs($clock_x - $middle)}]] $misses]
} else {
    set tiles [tiles_in_order]
    set row_west [[[lindex $tiles 0] getBBox] xMin]
    set row_east [[[lindex $tiles end] getBBox] xMax]
    proc on_edge {ports wanted_side low high} {
        set misses {}
        foreach port $ports {
            lassign [port_side $port] side offset
            if {$side ne $wanted_side || $offset < $low || $offset > $high} {
                lappend misses $port
            }
        }
        return $misses
    }
    # A pin on the notch may stand back from its edge by the layer's spacing to
    # wide metal, since the router takes the notch for an obstruction.
    proc wide_spacing {layer_name} {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set spacing [$layer getSpacing]
        if {[$layer hasV55SpacingRules]} {
            set spacing [expr {max($spacing, [$layer findV55Spacing [[[ord::get_db_block] getDieArea] dy] [$layer getWidth]])}]
        }
        return $spacing
    }
    proc on_inner_edge {ports axis coordinate low high} {
        set misses {}
        foreach port $ports {
            set box [port_box $port]
            if {$box eq ""} {
                lappend misses $port
                continue
            }
            set setback [wide_spacing [[$box getTechLayer] getName]]
            if {$axis eq "x"} {
                set ok [expr {[$box xMax] <= $coordinate && $coordinate - [$box xMax] <= $setback
                    && [$box yMin] >= $low && [$box yMax] <= $high}]
            } else {
                set ok [expr {[$box yMax] <= $coordinate && $coordinate - [$box yMax] <= $setback
                    && [$box xMin] >= $low && [$box xMax] <= $high}]
            }
            if {!$ok} {
                lappend misses $port
            }
        }
        return $misses
    }
    set misses [on_edge [ports_matching {ring_* scan_*}] west [$die yMin] [$die yMax]]
    verdict [expr {[llength $misses] == 0}] west_pins "ring and scan pins on the west edge, misplaced: [lrange $misses 0 5]"
    set misses [on_inner_edge [ports_matching {hit_* bx_start}] x $notch_x $notch_y [$die yMax]]
    verdict [expr {[llength $misses] == 0}] hit_pins "hit pins on the notch's west inner edge, misplaced: [lrange $misses 0 5]"
    set misses [on_inner_edge [ports_matching {seed*}] y $notch_y $notch_x [$die xMax]]
    verdict [expr {[llength $misses] == 0}] seed_pins "seed pins on the notch's south inner edge, misplaced: [lrange $misses 0 5]"
    set misses [on_edge [ports_matching {trk_*}] south $row_east [$die xMax]]
    verdict [expr {[llength $misses] == 0}] track_pins "track pins on the south edge east of the tile row, misplaced: [lrange $misses 0 5]"
    lassign [port_side clk] side offset
    set west_edge [[[lindex $tiles 3] getBBox] xMax]
    set east_edge [[[lindex $tiles 4] getBBox] xMin]
    verdict [expr {$side eq "south" && $offset > $west_edge && $offset < $east_edge}] clock_pin \
        "clk on the $side edge at [microns $offset] um, between tiles 3 and 4 at [microns $west_edge] to [microns $east_edge] um"
}

# MACROS AND KEEP-OUTS
set keep_outs {}
if {$design eq "kf_top"} {
    set misses {}
    set index 0
    set previous ""
    set channels {}
    foreach tile $tiles {
        set box [$tile getBBox]
        if {[$tile getOrient] ne "R0" || [$box yMin] != [[$block getCoreArea] yMin]} {
            lappend misses [$tile getName]
        }
        if {$previous ne ""} {
            set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
            lappend channels $gap
            lappend keep_outs [list [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
        }
        set name_index [regexp -all -inline {[0-9]+} [$tile getName]]
        if {$name_index ne "" && [lindex $name_index end] != $index} {
            lappend misses "[$tile getName] in place $index"
        }
        set previous $box
        incr index
    }
    set channel_low [tcl::mathfunc::min {*}$channels]
    set channel_high [tcl::mathfunc::max {*}$channels]
    verdict [expr {[llength $tiles] == [dict get $target tiles] && [llength $misses] == 0
        && $channel_low >= 8.0 && $channel_high <= [dict get $target channel_limit]}] tile_row \
        "[llength $tiles] tiles, R0, on the core's south edge, channels $channel_low to $channel_high um, misplaced: $misses"

    # A fakeram has all its pins on one edge: that edge must face the feeder in the west.
    set misses {}
    foreach macro [concat [macros_of $hit_buffer_master] [macros_of $seed_queue_master]] {
        set box [$macro getBBox]
        set pin_x 0
        set pins 0
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
        set pin_x [expr {$pin_x / $pins}]
        if {$pin_x - [$box xMin] > [dbu 0.5]} {
            lappend misses [$macro getName]
        }
        lappend keep_outs [list [expr {[$box xMin] - [dbu $macro_halo] + 1}] [expr {[$box yMin] - [dbu $macro_halo] + 1}] \
            [expr {[$box xMax] + [dbu $macro_halo] - 1}] [expr {[$box yMax] + [dbu $macro_halo] - 1}]]
    }
    verdict [expr {[llength $misses] == 0}] macro_orientation "fakeram pin edges toward the west, misplaced: $misses"

    set misses {}
    foreach buffer [macros_of $hit_buffer_master] {
        if {[[$buffer getBBox] yMin] < [[[lindex $tiles 0] getBBox] yMax]} {
            lappend misses [$buffer getName]
        }
    }
    foreach queue [macros_of $seed_queue_master] {
        set box [$queue getBBox]
        if {[$box xMin] < $notch_x || [$box yMax] > $notch_y || $notch_y - [$box yMax] > [dbu 10.0]} {
            lappend misses [$queue getName]
        }
    }
    verdict [expr {[llength $misses] == 0}] macro_places "hit buffers north of the tile row, seed queues under the notch, misplaced: $misses"
    lappend keep_outs [list $notch_x $notch_y [$die xMax] [$die yMax]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        if {[box_overlaps $box {*}$keep_out]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keep_outs \
    "[llength $keep_outs] keep-outs (channels, macro halos, notch), cells inside: [llength $intruders] [lrange $intruders 0 3]"

# DATA FLOW
proc flops_only {cells} {
    return [lmap cell $cells {expr {[is_flop $cell] ? $cell : [continue]}}]
}

if {$design eq "kf_tile"} {
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getNet] == "NULL" || [string match scan_* $name]} {
            continue
        }
        if {[lindex [port_side $name] 0] eq "west"} {
            lappend inputs {*}[flops_only [registers_ahead [$bterm getNet]]]
        } elseif {[lindex [port_side $name] 0] eq "east"} {
            lappend outputs {*}[flops_only [registers_behind [$bterm getNet]]]
        }
    }
    set reach [dbu [dict get $target edge_register_reach]]
    set misses {}
    foreach flop [lsort -unique $inputs] {
        if {$flop ni $outputs && [[$flop getBBox] xMax] > [$die xMin] + $reach} {
            lappend misses [$flop getName]
        }
    }
    foreach flop [lsort -unique $outputs] {
        if {$flop ni $inputs && [[$flop getBBox] xMin] < [$die xMax] - $reach} {
            lappend misses [$flop getName]
        }
    }
    verdict [expr {[llength $misses] == 0}] data_flow \
        "input registers within [dict get $target edge_register_reach] um of the west edge, output registers of the east edge, misplaced: [llength $misses] [lrange $misses 0 3]"
} else {
    set misses {}
    foreach flop [flops_only [registers_driving [lindex $tiles 0] $feeder_pins]] {
        if {[[$flop getBBox] xMax] > [[[lindex $tiles 0] getBBox] xMin]} {
            lappend misses [$flop getName]
        }
    }
    set merge_registers {}
    foreach bterm [$block getBTerms] {
        if {[string match trk_* [$bterm getName]] && [$bterm getNet] != "NULL"} {
            lappend merge_registers {*}[flops_only [registers_behind [$bterm getNet]]]
        }
    }
    foreach flop $merge_registers {
        if {[[$flop getBBox] xMin] < [[[lindex $tiles end] getBBox] xMax]} {
            lappend misses [$flop getName]
        }
    }
    verdict [expr {[llength $misses] == 0 && [llength $merge_registers] > 0}] data_flow \
        "feeder output registers west of tile 0, [llength $merge_registers] track registers east of tile 7, misplaced: [llength $misses] [lrange $misses 0 3]"
}

# SCAN CHAINS
# Every chain is traced from its scan_in port through SI and QN pins (and
# through the tiles, whose own lengths the tile's check wrote) to scan_out.
proc next_on_chain {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                return [list flop $inst]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list block $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        # Repair may have put buffers into a chain.
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output != "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return {none {}}
}

set visited [dict create]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[is_flop $inst]} {
        incr plain_flops
    }
}
set sync_stages {}
if {$design eq "kf_top"} {
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && [is_sync_first_stage $inst $asynchronous_inputs]} {
            lappend sync_stages $inst
        }
    }
    set tile_lengths {}
    set report [open [file join $::env(CHECK_DIR) kf_tile_chains.txt]]
    while {[gets $report line] >= 0} {
        lappend tile_lengths [lindex $line 1]
    }
    close $report
}

set chain_count [expr {$design eq "kf_top" ? $scan_chain_count + 1 : $scan_chain_count}]
set lengths {}
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm [format $scan_in_pattern $chain]]
    set wanted_output [format $scan_out_pattern $chain]
    set length 0
    set segment {}
    set net [$input getNet]
    set ending ""
    while {$net != "NULL" && $ending eq ""} {
        lassign [next_on_chain $net] kind object
        switch $kind {
            flop {
                if {[dict exists $visited $object]} {
                    set ending "loop"
                    break
                }
                dict set visited $object $chain
                lappend segment $object
                incr length
                set net [[$object findITerm QN] getNet]
            }
            block {
                set tile [$object getInst]
                set pin [[$object getMTerm] getName]
                incr length [lindex $tile_lengths $chain]
                set net [[$tile findITerm [string map {scan_in scan_out} $pin]] getNet]
            }
            port {
                set ending [$object getName]
            }
            default {
                set ending "open end"
            }
        }
    }
    if {$ending ne $wanted_output} {
        lappend problems "chain $chain ends at '$ending'"
    }
    if {[llength $segment] > 0 && ([lindex $segment 0] in $sync_stages || [lindex $segment end] in $sync_stages)} {
        lappend problems "chain $chain ends on a synchronizer first stage"
    }
    foreach flop $segment {
        set enable [net_source [[$flop findITerm SE] getNet]]
        if {$enable == "NULL" || ![is_bterm $enable] || [$enable getName] ne "scan_en"} {
            lappend problems "[$flop getName] SE not on scan_en"
            break
        }
    }
    lappend lengths $length
}
if {$chain_count > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
} else {
    set longest 0
}
if {$design eq "kf_tile"} {
    set chain_total [expr {[dict get $target tiles] * $longest + $scan_top_reserve}]
    set chain_text "longest $longest flops in the tile, $chain_total with seven more tiles and the top's reserve"
    set channel [open [file join $::env(CHECK_DIR) kf_tile_chains.txt] w]
    set chain 0
    foreach length $lengths {
        puts $channel "$chain $length"
        incr chain
    }
    close $channel
} else {
    set chain_total $longest
    set chain_text "compute chains of [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] to [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]] flops with the tiles, ring chain [lindex $lengths end]"
}
verdict [expr {$scan_chain_count == [dict get $target compute_chains] && $chain_total <= [dict get $target chain_limit]
    && [llength $problems] == 0 && [dict size $visited] == $scan_flops && $plain_flops == 0}] scan_chains \
    "$chain_count chains, $chain_text, [dict size $visited] of $scan_flops scan flops on chains, $plain_flops plain flops, problems: [lrange $problems 0 3]"

puts "CHECK $design: $failures failed"
if {$failures > 0} {
    exit 1
}
