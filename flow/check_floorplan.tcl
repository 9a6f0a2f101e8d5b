source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
if {$design eq "kf_top"} {
    source $flow_dir/top/query.tcl
}

# TARGETS
# Figures of the specification's floorplan, scan and spare-cell sections,
# held here apart from the flow's settings so that a changed setting is
# caught too.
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
    slvt_share           25.0 \
    tile_spare_islands   50 \
    tile_spare_distance  18.0 \
    top_spare_islands    60 \
    top_spare_distance   32.0 \
    tile_spare_mix {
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
        TIELOx1_ASAP7_75t_L  1
        NAND2x1_ASAP7_75t_L  1
        NOR2x1_ASAP7_75t_L   1
        INVx1_ASAP7_75t_L    1
        AOI21x1_ASAP7_75t_L  1
    } \
    top_spare_mix {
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
        TIELOx1_ASAP7_75t_L  1
    }]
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

# SPARE CELLS
# Spares are found by their names, spare_<island>_<role>, where the role is
# "tie" or the master's short name and flavour with a copy number.
set spare_mix [dict get $target ${level}_spare_mix]
set spare_roles [dict create]
dict for {master count} $spare_mix {
    if {[string match TIE* $master]} {
        dict set spare_roles tie $master
        continue
    }
    set parts [split $master _]
    set short [string tolower [lindex $parts 0]_[lindex $parts end]]
    for {set copy 0} {$copy < $count} {incr copy} {
        dict set spare_roles ${short}_$copy $master
    }
}

set spare_islands [dict create]
set spares_found [dict create]
set misfits {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> island role]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_roles $role]} {
        lappend misfits "[$inst getName] unknown"
        continue
    }
    if {[dict get $spare_roles $role] ne $master} {
        lappend misfits "[$inst getName] is $master"
        continue
    }
    if {![$inst isFixed]} {
        lappend misfits "[$inst getName] not fixed"
    }
    dict set spare_islands $island $role $inst
    dict incr spares_found $master
}

# COUNT
set planned_islands [dict get $target ${level}_spare_islands]
set count_ok [expr {[llength $misfits] == 0}]
set counts {}
dict for {master per_island} $spare_mix {
    set found [expr {[dict exists $spares_found $master] ? [dict get $spares_found $master] : 0}]
    set wanted [expr {$planned_islands * $per_island}]
    if {$found != $wanted} {
        set count_ok 0
    }
    lappend counts "[lindex [split $master _] 0] $found/$wanted"
}
verdict $count_ok spare_count \
    "found/wanted for $planned_islands islands: [join $counts {, }]; misfits: [llength $misfits] [lrange $misfits 0 3]"

set complete 0
set incomplete {}
dict for {island members} $spare_islands {
    if {[dict size $members] == [dict size $spare_roles]} {
        incr complete
    } else {
        lappend incomplete $island
    }
}
verdict [expr {$complete == $planned_islands && [llength $incomplete] == 0}] spare_islands \
    "$complete complete islands, $planned_islands planned, incomplete: [llength $incomplete] [lrange [lsort -integer $incomplete] 0 5]"

# DISTANCE
# The standard-cell area is sampled on a grid: the rows, less hard placement
# blockages and every macro or block with its halo. Each sample takes its
# distance to the center of the nearest spare of each master.
set sample_step [dbu 0.5]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set holes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set default_halo [expr {[info exists macro_halo] ? [dbu $macro_halo] : 0}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo != "NULL"} {
        lappend holes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend holes [list [expr {[$box xMin] - $default_halo}] [expr {[$box yMin] - $default_halo}] \
            [expr {[$box xMax] + $default_halo}] [expr {[$box yMax] + $default_halo}]]
    }
}

# Stretches of the standard-cell area along the line y, merged and sorted.
proc area_stretches {y row_boxes holes} {
    set stretches {}
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} {
            lappend stretches [list $x0 $x1]
        }
    }
    foreach box $holes {
        lassign $box x0 y0 x1 y1
        if {$y <= $y0 || $y >= $y1} {
            continue
        }
        set kept {}
        foreach stretch $stretches {
            lassign $stretch low high
            if {$x1 <= $low || $x0 >= $high} {
                lappend kept $stretch
                continue
            }
            if {$x0 >= $low} {
                lappend kept [list $low $x0]
            }
            if {$x1 <= $high} {
                lappend kept [list $x1 $high]
            }
        }
        set stretches $kept
    }
    set merged {}
    foreach stretch [lsort -integer -index 0 $stretches] {
        lassign $stretch low high
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged $stretch
        }
    }
    return $merged
}

# Worst squared distance along a line of samples (sorted x) to the points
# (x, c) of the sites, c being the squared distance across to the line. The
# lower envelope of the parabolas (x - site_x)^2 + c is built first, so that
# each sample looks at one site only.
proc worst_on_line {site_xs site_cs samples} {
    set hull [list 0]
    set bounds [list -1e30]
    for {set site 1} {$site < [llength $site_xs]} {incr site} {
        set x [lindex $site_xs $site]
        set c [lindex $site_cs $site]
        while {1} {
            set last [lindex $hull end]
            set last_x [lindex $site_xs $last]
            set cross [expr {(($c + $x * $x) - ([lindex $site_cs $last] + $last_x * $last_x)) / (2.0 * ($x - $last_x))}]
            if {[llength $hull] > 1 && $cross <= [lindex $bounds end]} {
                set hull [lrange $hull 0 end-1]
                set bounds [lrange $bounds 0 end-1]
            } else {
                break
            }
        }
        lappend hull $site
        lappend bounds $cross
    }
    lappend bounds 1e30
    set piece 0
    set worst -1.0
    set worst_x 0
    foreach x $samples {
        while {[lindex $bounds [expr {$piece + 1}]] < $x} {
            incr piece
        }
        set site [lindex $hull $piece]
        set distance [expr {($x - [lindex $site_xs $site]) ** 2 + [lindex $site_cs $site]}]
        if {$distance > $worst} {
            set worst $distance
            set worst_x $x
        }
    }
    return [list $worst $worst_x]
}

# Sites of each master in columns: each distinct x with the y of every spare there.
set columns [dict create]
dict for {island members} $spare_islands {
    dict for {role inst} $members {
        lassign [inst_center $inst] x y
        set master [[$inst getMaster] getName]
        set column_ys {}
        if {[dict exists $columns $master $x]} {
            set column_ys [dict get $columns $master $x]
        }
        dict set columns $master $x [concat $column_ys $y]
    }
}
dict for {master column} $columns {
    set sorted [dict create]
    foreach x [lsort -integer [dict keys $column]] {
        dict set sorted $x [dict get $column $x]
    }
    dict set columns $master $sorted
}
set worst [dict create]
dict for {master per_island} $spare_mix {
    dict set worst $master {-1.0 0 0}
}
set core [$block getCoreArea]
set low_y [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
set high_y [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
set samples_total 0
for {set y $low_y} {$y <= $high_y} {incr y $sample_step} {
    set samples {}
    foreach stretch [area_stretches $y $row_boxes $holes] {
        lassign $stretch low high
        lappend samples $low
        set x [expr {[$core xMin] + (($low - [$core xMin]) / $sample_step + 1) * $sample_step}]
        for {} {$x < $high} {incr x $sample_step} {
            lappend samples $x
        }
        lappend samples $high
    }
    if {[llength $samples] == 0} {
        continue
    }
    incr samples_total [llength $samples]
    dict for {master per_island} $spare_mix {
        if {![dict exists $columns $master]} {
            continue
        }
        set site_xs {}
        set site_cs {}
        dict for {x column_ys} [dict get $columns $master] {
            set across [tcl::mathfunc::min {*}[lmap site_y $column_ys {expr {abs($site_y - $y)}}]]
            lappend site_xs $x
            lappend site_cs [expr {double($across) * $across}]
        }
        lassign [worst_on_line $site_xs $site_cs $samples] distance x
        if {$distance > [lindex [dict get $worst $master] 0]} {
            dict set worst $master [list $distance $x $y]
        }
    }
}

set distance_limit [dict get $target ${level}_spare_distance]
set distance_ok [expr {$samples_total > 0}]
set figures {}
set overall {-1.0 0 0 none}
dict for {master per_island} $spare_mix {
    set parts [split $master _]
    set short [string tolower [lindex $parts 0]_[lindex $parts end]]
    if {![dict exists $columns $master]} {
        set distance_ok 0
        lappend figures "$short none"
        continue
    }
    lassign [dict get $worst $master] squared x y
    set distance [microns [expr {sqrt($squared)}]]
    if {$distance > $distance_limit} {
        set distance_ok 0
    }
    if {$distance > [lindex $overall 0]} {
        set overall [list $distance $x $y $short]
    }
    lappend figures [format "%s %.2f" $short $distance]
}
lassign $overall distance x y short
verdict $distance_ok spare_distance [format "worst %.2f um to a %s at (%.2f, %.2f) um, limit %.1f um; %s; %d samples on a %.1f um grid" \
    $distance $short [microns $x] [microns $y] $distance_limit [join $figures {, }] $samples_total [microns $sample_step]]

# CHANGE LIST
# Pins that a fix has taken into use are held to the fix's change list
# (SPARE_CHANGES, one "instance pin net" a line) instead of their class's rule.
proc find_by_name {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object != "NULL"} {
            return $object
        }
    }
    return NULL
}

set exempt [dict create]
set change_problems {}
set change_text "no change list (SPARE_CHANGES unset)"
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
    set change_file $::env(SPARE_CHANGES)
    set changes 0
    if {[catch {open $change_file} channel]} {
        lappend change_problems "cannot read $change_file"
    } else {
        set number 0
        while {[gets $channel line] >= 0} {
            incr number
            set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
            if {[llength $fields] == 0} {
                continue
            }
            if {[llength $fields] != 3} {
                lappend change_problems "line $number unread"
                continue
            }
            lassign $fields inst_name pin_name net_name
            incr changes
            set inst [find_by_name Inst $inst_name]
            if {$inst == "NULL" || [$inst findITerm $pin_name] == "NULL"} {
                lappend change_problems "$inst_name/$pin_name not found"
                continue
            }
            set net [[$inst findITerm $pin_name] getNet]
            set wanted [find_by_name Net $net_name]
            if {$wanted == "NULL" || $net ne $wanted} {
                lappend change_problems "$inst_name/$pin_name not on $net_name"
            }
            dict set exempt [$inst getName]/$pin_name 1
        }
        close $channel
    }
    set change_text "change list $change_file with $changes pins"
}
verdict [expr {[llength $change_problems] == 0}] spare_changes "$change_text, problems: [llength $change_problems] [lrange $change_problems 0 3]"

# GATES, BUFFERS AND DELAY CELLS
proc island_tie_net {members} {
    if {![dict exists $members tie]} {
        return NULL
    }
    set output [[dict get $members tie] getFirstOutput]
    if {$output == "NULL"} {
        return NULL
    }
    return [$output getNet]
}

set gates 0
set gate_pins 0
set gate_problems {}
dict for {island members} $spare_islands {
    set tie_net [island_tie_net $members]
    dict for {role inst} $members {
        if {$role eq "tie" || [is_flop $inst]} {
            continue
        }
        incr gates
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [dict exists $exempt [$inst getName]/$pin]} {
                continue
            }
            incr gate_pins
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net == "NULL" || $tie_net == "NULL" || $net ne $tie_net} {
                    lappend gate_problems "[$inst getName]/$pin off its tie"
                }
            } elseif {$net != "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
                lappend gate_problems "[$inst getName]/$pin drives [$net getName]"
            }
        }
    }
}
verdict [expr {$gates > 0 && [llength $gate_problems] == 0}] spare_gates \
    "$gates cells, $gate_pins pins, inputs on the island's tie and outputs open, problems: [llength $gate_problems] [lrange $gate_problems 0 3]"

# TIES
set ties 0
set tie_problems {}
dict for {island members} $spare_islands {
    if {![dict exists $members tie]} {
        continue
    }
    incr ties
    set tie [dict get $members tie]
    set net [island_tie_net $members]
    if {$net == "NULL"} {
        lappend tie_problems "[$tie getName] open"
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$inst eq $tie || [dict exists $exempt [$inst getName]/$pin]} {
            continue
        }
        if {![string match spare_${island}_* [$inst getName]]} {
            lappend tie_problems "[$tie getName] drives [$inst getName]/$pin"
        }
    }
    if {[$net getBTermCount] > 0} {
        lappend tie_problems "[$tie getName] drives a port"
    }
}
verdict [expr {$ties > 0 && [llength $tie_problems] == 0}] spare_ties \
    "$ties ties, each driving its own island's pins only, problems: [llength $tie_problems] [lrange $tie_problems 0 3]"

# FLOPS
# Driver of a net behind buffers and inverters, with the inverters counted.
proc source_through_repeaters {net} {
    set inverters 0
    for {set depth 0} {$net != "NULL" && $depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $bterm $inverters]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $driver $inverters]
        }
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            incr inverters
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list NULL $inverters]
}

# Scan inputs (flop SI, block scan_in) and ports that a net reaches through
# repeaters.
proc scan_loads {net} {
    set inputs 0
    set ports {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net == "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [is_scan_flop $inst]) || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                incr inputs
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return [list $inputs $ports]
}

set flops 0
set flop_problems {}
set off [dict create D 0 CLK 0 SE 0 SI 0 QN 0 chain 0]
set on_clock_port 0
dict for {island members} $spare_islands {
    set tie_net [island_tie_net $members]
    dict for {role inst} $members {
        if {![is_flop $inst]} {
            continue
        }
        incr flops
        set name [$inst getName]
        set faults {}

        if {![dict exists $exempt $name/D]} {
            set net [[$inst findITerm D] getNet]
            if {$net == "NULL" || $tie_net == "NULL" || $net ne $tie_net} {
                lappend faults D "D off its tie"
            }
        }

        if {![dict exists $exempt $name/CLK]} {
            set net [[$inst findITerm CLK] getNet]
            lassign [source_through_repeaters $net] source inverters
            if {$source == "NULL" || ![is_bterm $source] || [$source getName] ne "clk"} {
                lappend faults CLK "CLK not reached from clk through buffers alone"
            } elseif {[$net getBTermCount] > 0} {
                incr on_clock_port
            }
        }

        if {![dict exists $exempt $name/SE]} {
            lassign [source_through_repeaters [[$inst findITerm SE] getNet]] source inverters
            if {$source == "NULL" || ![is_bterm $source] || [$source getName] ne "scan_en" || $inverters % 2 != 0} {
                lappend faults SE "SE not on scan_en"
            }
        }

        if {![dict exists $exempt $name/SI]} {
            lassign [source_through_repeaters [[$inst findITerm SI] getNet]] source inverters
            set chained 0
            if {$source != "NULL"} {
                if {[is_bterm $source]} {
                    set chained [string match scan_in* [$source getName]]
                } else {
                    set driver [$source getInst]
                    set pin [[$source getMTerm] getName]
                    set chained [expr {([is_scan_flop $driver] && $pin in {Q QN})
                        || ([[$driver getMaster] isBlock] && [string match scan_out* $pin])}]
                }
            }
            if {!$chained} {
                lappend faults SI "SI not driven from a chain"
            }
        }

        if {![dict exists $exempt $name/QN]} {
            lassign [scan_loads [[$inst findITerm QN] getNet]] inputs ports
            if {$inputs == 0 || [llength $ports] > 0} {
                lappend faults QN "QN feeds $inputs scan inputs and [llength $ports] ports [join $ports]"
            }
        }

        if {![dict exists $exempt $name/SI] && ![dict exists $exempt $name/QN]} {
            if {![dict exists $visited $inst]} {
                lappend faults chain "not on a traced chain"
            } elseif {[dict get $visited $inst] >= $scan_chain_count} {
                lappend faults chain "on the ring chain"
            }
        }

        foreach {kind text} $faults {
            dict incr off $kind
            lappend flop_problems "$name $text"
        }
    }
}
set off_text [join [lmap {kind count} $off {list $kind $count}] ", "]
verdict [expr {$flops > 0 && [llength $flop_problems] == 0}] spare_flops \
    "$flops flops, $on_clock_port on the clk port net, off their rule: $off_text; problems: [lrange $flop_problems 0 3]"

puts "CHECK $design: $failures failed"
if {$failures > 0} {
    exit 1
}
