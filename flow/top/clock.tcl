set trunk_cells {}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bottom of the first row at or above y (dbu).
proc snap_to_row {y} {
    foreach row [[ord::get_db_block] getRows] {
        set bottom [[$row getBBox] yMin]
        if {$bottom >= $y && (![info exists best] || $bottom < $best)} {
            set best $bottom
        }
    }
    return $best
}

# One buffer of the trunk at the middle of its pins (pairs of iterm and x);
# it drives two tile pins or two buffers of the next level. Its net is named
# apart from it: a net and an instance of one name make the SPEF ambiguous,
# and the timer then drops the net's wires.
proc trunk_branch {pins y level} {
    global trunk_cells trunk_master
    set block [ord::get_db_block]
    set pins [lsort -integer -index 1 $pins]
    set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
    set name clock_trunk_L${level}_[llength $trunk_cells]
    set master [[ord::get_db] findMaster $trunk_master]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend trunk_cells $buffer

    if {[llength $pins] <= 2} {
        foreach entry $pins {
            [lindex $entry 0] connect $net
        }
    } else {
        set half [expr {[llength $pins] / 2}]
        foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
            set child [trunk_branch $part $y [expr {$level + 1}]]
            [$child findITerm A] connect $net
        }
    }
    return $buffer
}

# Leaf buffer of the register tree nearest to a point: a repeater that
# drives register clock pins directly.
proc nearest_leaf_buffer {point port_net} {
    lassign $point x y
    set best NULL
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net == "NULL" || $net == $port_net} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
            continue
        }
        lassign [inst_center [$driver getInst]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best == "NULL" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    return $best
}

# Gives a memory clock pin a buffer of its own beside it, a copy of the
# nearest leaf buffer on that buffer's input net, so that the memory is
# clocked at the depth and about the time of the registers around it.
proc hang_on_tree {memory pin_name port_net} {
    set block [ord::get_db_block]
    set pin [$memory findITerm $pin_name]
    set point [iterm_center $pin]
    set leaf [nearest_leaf_buffer $point $port_net]
    if {$leaf == "NULL"} {
        error "no leaf of the register tree for [$memory getName]"
    }
    set name [string map {\\ "" [ _ ] _ . _} [$memory getName]]_clock
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign $point x y
    $buffer setLocation [expr {$x - [[$leaf getMaster] getWidth] - [dbu 1.0]}] $y
    $buffer setPlacementStatus PLACED
    return $leaf
}

# Early and late arrival (ps) of the rising clock at a pin.
proc clock_arrival {pin {corner ""}} {
    set scene [expr {$corner eq "" ? "slow" : $corner}]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin: $text"
    }
    return [list $early $late]
}

# The tile's clock insertion delay from its timing view, early and late, at
# the given slew of its clock pin.
proc tile_insertion {slew {corner ""}} {
    set file $::env(BLOCK_VIEWS)/kf_tile_[expr {$corner eq "" ? "slow" : $corner}].lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set at [string first {pin("clk")} $text]
    if {$at < 0} {
        error "$file has no clk pin"
    }
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp -start $at "timing_type : $type;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)" \
                $text -> template values]} {
            error "$file gives no $type at the clk pin"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend delays [lindex $values 0]
            continue
        }
        regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
        lappend delays [interpolate [split $index ,] $values $slew]
    }
    return $delays
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Early and late arrival at the registers of each tile: the pin's arrival
# plus the view's insertion delay. Returns {tile early late} triples.
proc tile_register_arrivals {tiles {corner ""}} {
    set arrivals {}
    foreach tile $tiles {
        set pin [get_pins [$tile getName]/clk]
        lassign [clock_arrival $pin $corner] early late
        lassign [tile_insertion [get_property $pin slew_max] $corner] inner_early inner_late
        lappend arrivals [list [$tile getName] [expr {$early + $inner_early}] [expr {$late + $inner_late}]]
    }
    return $arrivals
}

# Early and late arrival at the top's own registers on clk (clock gates and
# macros left out). Returns {pin early late} triples.
proc top_register_arrivals {{corner ""}} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        lassign [clock_arrival $pin $corner] early late
        lappend arrivals [list [get_full_name $pin] $early $late]
    }
    return $arrivals
}

proc mean_arrival {arrivals} {
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + ([lindex $entry 1] + [lindex $entry 2]) / 2}]
    }
    return [expr {$sum / [llength $arrivals]}]
}

# Puts buffers in front of the earlier branch, the trunk or the register
# tree, one at a time, until the mean arrivals of the tile registers and of
# the top's registers are within half a buffer's delay.
proc balance_trunk {trunk_root port_net tiles} {
    global clock_pad_master
    set step 0.0
    set trunk_head [$trunk_root getName]
    for {set round 0} {$round < 40} {incr round} {
        set gap [expr {[mean_arrival [tile_register_arrivals $tiles]] - [mean_arrival [top_register_arrivals]]}]
        puts [format "BALANCE round %d: tile registers %.1f ps after the top's registers" $round $gap]
        if {$round > 0} {
            set step [expr {abs($last_gap - $gap)}]
        }
        if {$round > 0 && abs($gap) <= $step / 2} {
            break
        }
        set loads {}
        foreach iterm [$port_net getITerms] {
            set inst [$iterm getInst]
            if {([$inst getName] eq $trunk_head) == ($gap < 0)} {
                lappend loads [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $loads] == 0} {
            error "no load of the clock port to delay"
        }
        set first [[ord::get_db_block] findInst [file dirname [lindex $loads 0]]]
        lassign [inst_center $first] x y
        set pad [insert_buffer -buffer_cell $clock_pad_master -load_pins $loads \
            -location [list [microns $x] [microns $y]] -buffer_name clock_pad -net_name clock_pad_net]
        lappend ::trunk_cells [[ord::get_db_block] findInst [get_full_name $pad]]
        if {$gap < 0} {
            set trunk_head [get_full_name $pad]
        }
        set port_net [[[ord::get_db_block] findBTerm clk] getNet]
        detailed_placement
        estimate_parasitics -placement
        set last_gap $gap
    }
}

# Latency and skew of the whole block on clk: the top's registers and the
# tiles' registers, which the views give as a range behind each tile pin.
proc report_block_clock {tiles {corner ""}} {
    set top [top_register_arrivals $corner]
    set tile [tile_register_arrivals $tiles $corner]
    set top_early [tcl::mathfunc::min {*}[lmap entry $top {lindex $entry 1}]]
    set top_late [tcl::mathfunc::max {*}[lmap entry $top {lindex $entry 2}]]
    set middles [lmap entry $top {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
    foreach entry $tile {
        lassign $entry name early late
        puts [format "CLOCK %s %s registers %.1f to %.1f ps" $corner $name $early $late]
        lappend middles $early $late
    }
    set tile_early [tcl::mathfunc::min {*}[lmap entry $tile {lindex $entry 1}]]
    set tile_late [tcl::mathfunc::max {*}[lmap entry $tile {lindex $entry 2}]]
    puts [format "CLOCK kf_top $corner own registers %.1f to %.1f ps, mean %.1f ps" $top_early $top_late [mean_arrival $top]]
    puts [format "CLOCK kf_top $corner tile registers %.1f to %.1f ps, mean %.1f ps" $tile_early $tile_late [mean_arrival $tile]]
    puts [format "CLOCK kf_top $corner block latency %.1f ps, skew %.1f ps (midway), %.1f ps (early to late)" \
        [expr {max($top_late, $tile_late)}] \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] \
        [expr {max($top_late, $tile_late) - min($top_early, $tile_early)}]]
}

# REPAIR CONSTRAINTS
# The top's repairs read the SDC with two flow settings that sign-off does
# not take: the shift of the port budgets' reference below, and a guard on
# the ring clock's hold uncertainty.
#
# BLOCK REFERENCE
# The SDC counts the compute ports' budgets from the register nearest the
# mean clock arrival over the registers that the timer sees: here the top's
# own, since the tile views hide the tiles' registers. Timed flat, the
# tiles' registers move that mean. In layout TR28 the flat block's reference
# came 8.4 ps earlier at the fast corner, which left a seed input's hold,
# repaired to its margin here, 2.5 ps short. The block's mean is estimated
# from the top's registers and each tile's registers, at its pin's arrival
# plus its view's insertion midway between early and late, weighted by the
# flops of the tile's scan chains. The shift from the SDC's reference pin to
# that mean at each corner goes to the SDC as ::port_reference_shift, the
# most negative and the most positive.
#
# RING HOLD GUARD
# The ring ports and the ring bridge meet the ring clock's hold uncertainty
# of 600 ps with chains of up to 16 delay cells. On layout TR29's routed top,
# with the same parasitics, the router's timer gave the chain from
# ring_in_valid to the bridge 9.1 ps (1.4%) more delay than OpenSTA, which
# left 1.6 ps of the 10 ps margin. The repairs take the uncertainty larger
# by ring_hold_guard_share (settings), to cover twice that share.
#
# With both set, the constraints are read again.
proc tile_register_count {} {
    set channel [open $::env(TILE_CHAINS)]
    set count 0
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            incr count [lindex $line 1]
        }
    }
    close $channel
    if {$count == 0} {
        error "$::env(TILE_CHAINS) lists no flops"
    }
    return $count
}

proc read_repair_constraints {corners} {
    set tiles [tiles_in_order]
    set per_tile [tile_register_count]
    set reference [at_mean_arrival clk]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
        error "the compute clock's port budgets have no reference pin"
    }
    set pin [lindex $reference [expr {$at + 1}]]
    set early 0.0
    set late 0.0
    foreach corner $corners {
        set own [top_register_arrivals $corner]
        set inner [tile_register_arrivals $tiles $corner]
        set tile_count [expr {$per_tile * [llength $inner]}]
        set block [expr {([llength $own] * [mean_arrival $own] + $tile_count * [mean_arrival $inner])
                         / ([llength $own] + $tile_count)}]
        lassign [clock_arrival $pin $corner] pin_early pin_late
        set shift [expr {$block - ($pin_early + $pin_late) / 2}]
        puts [format "PORTS kf_top %s: %d own and %d tile registers, block mean %.1f ps, reference %s at %.1f ps, shift %.1f ps" \
            $corner [llength $own] $tile_count $block [get_full_name $pin] [expr {($pin_early + $pin_late) / 2}] $shift]
        set early [expr {min($early, $shift)}]
        set late [expr {max($late, $shift)}]
    }
    set ::port_reference_shift [list $early $late]
    puts [format "PORTS kf_top budgets met against both means: inputs %+.1f ps early, %+.1f ps late" $early $late]
    set ::ring_hold_guard $::ring_hold_guard_share
    puts [format "PORTS kf_top ring clock hold uncertainty taken %.0f%% larger" [expr {100 * $::ring_hold_guard}]]
    read_mode_constraints
}
