# Scan twin of a plain flop: same drive, same threshold flavour. The
# twins have only QN, so a flop with Q gets an inverter in front of D.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size flavour]} {
        return [list SDF${edge}x${size}_ASAP7_75t_$flavour QN]
    }
    if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(L|R|SL)$} $master_name -> edge flavour]} {
        return [list SDF${edge}x4_ASAP7_75t_$flavour Q]
    }
    return {}
}

# First stage of a synchronizer: its D comes from an asynchronous input or
# from a register of another clock.
proc is_sync_first_stage {flop asynchronous_inputs} {
    set source [net_source [[$flop findITerm D] getNet]]
    if {$source == "NULL"} {
        return 0
    }
    if {[is_bterm $source]} {
        return [expr {[$source getName] in $asynchronous_inputs}]
    }
    set driver [$source getInst]
    if {![is_flop $driver]} {
        return 0
    }
    return [expr {[clock_source $driver] ne [clock_source $flop]}]
}

# Orders flops into lanes, one per chain, with the given sizes (lowest lane
# first). The flops are cut along x into slices; within each slice every
# chain takes its share at the same rank in height. A chain thus runs along
# x as one lane, with short links, whatever the spread of the registers.
proc lanes_by_location {flops sizes x_order flops_per_slice} {
    set keyed {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        lappend keyed [list $x $y $flop]
    }
    set keyed [lsort -integer -$x_order -index 0 $keyed]
    set slices [expr {max(1, int(ceil(double([tcl::mathfunc::max {*}$sizes]) / $flops_per_slice)))}]
    set shares [lmap size $sizes {split_evenly $size $slices}]
    set lanes [lrepeat [llength $sizes] {}]
    set start 0
    for {set slice 0} {$slice < $slices} {incr slice} {
        set count 0
        foreach share $shares {
            incr count [lindex $share $slice]
        }
        set members [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $count - 1}]]]
        incr start $count
        set offset 0
        set lane 0
        foreach share $shares {
            set part [lindex $share $slice]
            set block [lrange $members $offset [expr {$offset + $part - 1}]]
            incr offset $part
            foreach entry [lsort -integer -$x_order -index 0 $block] {
                lset lanes $lane [concat [lindex $lanes $lane] [list [lindex $entry 2]]]
            }
            incr lane
        }
    }
    return $lanes
}

# Longest link of a chain segment in microns, from its head point to its tail point.
proc longest_link {x y flops tail_x tail_y} {
    set longest 0
    foreach flop $flops {
        lassign [inst_center $flop] fx fy
        set longest [expr {max($longest, abs($fx - $x) + abs($fy - $y))}]
        set x $fx
        set y $fy
    }
    return [microns [expr {max($longest, abs($tail_x - $x) + abs($tail_y - $y))}]]
}

# Nearest-neighbour walk from a point through all flops.
proc walk_from {x y flops} {
    set left $flops
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $left {
            lassign [inst_center $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $left $best]
        lappend order $flop
        lassign [inst_center $flop] x y
        set left [lreplace $left $best $best]
    }
    return $order
}

proc split_evenly {count parts} {
    set sizes {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend sizes [expr {($count * ($part + 1)) / $parts - ($count * $part) / $parts}]
    }
    return $sizes
}

# Moves synchronizer first stages away from both ends of a chain segment,
# each by swapping it with its nearest neighbour that is none.
proc keep_ends_off {flops avoided} {
    set count [llength $flops]
    foreach {end step} [list 0 1 [expr {$count - 1}] -1] {
        if {[lindex $flops $end] ni $avoided} {
            continue
        }
        for {set other [expr {$end + $step}]} {$other > 0 && $other < $count - 1} {incr other $step} {
            if {[lindex $flops $other] ni $avoided} {
                set held [lindex $flops $end]
                lset flops $end [lindex $flops $other]
                lset flops $other $held
                break
            }
        }
        if {[lindex $flops $end] in $avoided} {
            error "chain segment of $count flops cannot keep synchronizer stages off its ends"
        }
    }
    return $flops
}

# Removes ties and repeaters that nothing reads any more, such as those
# that held the scan outputs low in the netlist. Spare cells stay, although
# their outputs are open by design.
proc remove_idle_drivers {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![is_tie $inst] && ![is_repeater $inst] || [is_spare $inst]} {
                continue
            }
            set output [$inst getFirstOutput]
            set net [$output getNet]
            if {$net != "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net != "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# Gives the nets of the stitched ports the ports' names again.
proc name_port_nets {port_names} {
    set block [ord::get_db_block]
    foreach name $port_names {
        set net [[$block findBTerm $name] getNet]
        if {[$net getName] ne $name && [$block findNet $name] == "NULL"} {
            $net rename $name
        }
    }
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Joins a segment: the head net feeds the first SI, each QN the next SI, and
# the last QN drives the tail port.
proc connect_segment {head_net flops tail_bterm} {
    set net $head_net
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $flop QN "[$flop getName]_scan_out"]
    }
    $tail_bterm disconnect
    $tail_bterm connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc write_chain_report {file lengths} {
    set channel [open $file w]
    set chain 0
    foreach length $lengths {
        puts $channel "$chain $length"
        incr chain
    }
    close $channel
}

# ORDER BY CLOCK LEAF
# Once the tree stands, neighbours in a chain that hang on different leaf
# nets see the skew between those leaves, and shift hold is padded for it.
# Each run of linked flops of one edge keeps its two ends and takes its inner
# flops leaf by leaf, nearest leaf first, walking each leaf's flops from the
# last point.
proc scan_edge {flop} {
    return [string index [[$flop getMaster] getName] 3]
}

proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net == "NULL"} {
        return ""
    }
    return [$net getName]
}

proc scan_runs {} {
    set block [ord::get_db_block]
    set successor [dict create]
    set linked [dict create]
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        lappend flops $inst
        set source [net_source [[$inst findITerm SI] getNet]]
        if {$source == "NULL" || [is_bterm $source]} {
            continue
        }
        set driver [$source getInst]
        if {![is_scan_flop $driver] || [[$source getMTerm] getName] ne "QN"} {
            continue
        }
        if {[scan_edge $driver] ne [scan_edge $inst]} {
            continue
        }
        dict set successor [$driver getName] $inst
        dict set linked [$inst getName] 1
    }
    set runs {}
    foreach flop $flops {
        if {[dict exists $linked [$flop getName]] || ![dict exists $successor [$flop getName]]} {
            continue
        }
        set run [list $flop]
        while {[dict exists $successor [[lindex $run end] getName]]} {
            lappend run [dict get $successor [[lindex $run end] getName]]
        }
        lappend runs $run
    }
    return $runs
}

proc leaf_changes {run} {
    set changes 0
    set previous [clock_leaf [lindex $run 0]]
    foreach flop [lrange $run 1 end] {
        set leaf [clock_leaf $flop]
        if {$leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

proc order_by_leaf {run} {
    set first [lindex $run 0]
    set last [lindex $run end]
    set groups [dict create]
    foreach flop [lrange $run 1 end-1] {
        dict lappend groups [clock_leaf $flop] $flop
    }
    set last_leaf [clock_leaf $last]
    set current [clock_leaf $first]
    lassign [inst_center $first] x y
    set order [list $first]
    while {[dict size $groups] > 0} {
        if {![dict exists $groups $current]} {
            set best_distance -1
            dict for {leaf members} $groups {
                if {$leaf eq $last_leaf && [dict size $groups] > 1} {
                    continue
                }
                foreach flop $members {
                    lassign [inst_center $flop] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best_distance $distance
                        set current $leaf
                    }
                }
            }
        }
        set walk [walk_from $x $y [dict get $groups $current]]
        dict unset groups $current
        lappend order {*}$walk
        lassign [inst_center [lindex $walk end]] x y
    }
    lappend order $last
    return $order
}

proc order_chains_by_leaf {} {
    set before 0
    set after 0
    set moved 0
    foreach run [scan_runs] {
        incr before [leaf_changes $run]
        if {[llength $run] < 4} {
            incr after [leaf_changes $run]
            continue
        }
        set order [order_by_leaf $run]
        incr after [leaf_changes $order]
        set previous [lindex $order 0]
        foreach flop [lrange $order 1 end] {
            set scan_input [$flop findITerm SI]
            set net [output_net $previous QN "[$previous getName]_scan_out"]
            if {[$scan_input getNet] ne $net} {
                $scan_input disconnect
                $scan_input connect $net
                incr moved
            }
            set previous $flop
        }
    }
    set removed [remove_idle_drivers]
    puts "SCAN ORDER [set ::design]: links across clock leaves $before before, $after after, $moved scan inputs moved, $removed idle buffers removed"
}

# CHAINS CUT BY CLOCK LEAF
# Where a chain's segments all run between fixed ends through one pool of
# flops, the pool is dealt out again by leaf: leaves in order of height to the
# segments in order of their heads' height, each segment keeping its length.
# A segment then walks its leaves from head to tail, so that it changes leaf
# only a few times.
# The pin that takes a segment's tail, and the QN that drives it now. The pin
# is the port, or the first repeater back from it whose input net feeds
# nothing else, so that moving it moves no functional load.
proc chain_tail_pin {bterm} {
    set net [$bterm getNet]
    set sink $bterm
    set fixed 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            error "[$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $sink $driver]
        }
        set loads [$net getBTermCount]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$fixed && $loads == 1} {
            set sink [$inst findITerm A]
        } else {
            set fixed 1
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Scan flop whose SI hangs on a net, directly or behind repeaters.
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                return $inst
            }
            if {[is_repeater $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return NULL
}

proc segment_of {head_net tail_driver} {
    set flops {}
    set net $head_net
    while {1} {
        set next [next_scan_flop $net]
        if {$next == "NULL"} {
            error "segment from [$head_net getName] breaks after [llength $flops] flops"
        }
        lappend flops $next
        set output [$next findITerm QN]
        if {$output eq $tail_driver} {
            return $flops
        }
        set net [$output getNet]
    }
}

proc leaf_centers {flops} {
    set sums [dict create]
    foreach flop $flops {
        lassign [inst_center $flop] x y
        set leaf [clock_leaf $flop]
        if {[dict exists $sums $leaf]} {
            lassign [dict get $sums $leaf] sx sy count
            dict set sums $leaf [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        } else {
            dict set sums $leaf [list $x $y 1]
        }
    }
    set centers [dict create]
    dict for {leaf sum} $sums {
        lassign $sum sx sy count
        dict set centers $leaf [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    return $centers
}

# Each segment: head net, head point, tail sink, tail point and flops.
proc cut_by_leaf {segments avoided} {
    set pool {}
    foreach segment $segments {
        lappend pool {*}[dict get $segment flops]
    }
    set centers [leaf_centers $pool]

    # Each segment keeps the flop that drives its tail now, so the path to
    # the scan output, and the inversions on it, stay as stitched. The free
    # flop nearest its head starts it, since the scan ports are timed at the
    # functional clock's period.
    set ends [dict create]
    set reserved [dict create]
    foreach segment $segments {
        dict set reserved [lindex [dict get $segment flops] end] 1
    }
    foreach segment $segments {
        lassign [dict get $segment head] x y
        set best NULL
        set best_distance -1
        foreach flop $pool {
            if {[dict exists $reserved $flop] || $flop in $avoided} {
                continue
            }
            lassign [inst_center $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        dict set reserved $best 1
        dict set ends [dict get $segment head_net] [list $best [lindex [dict get $segment flops] end]]
    }

    set keyed {}
    foreach flop $pool {
        if {[dict exists $reserved $flop]} {
            continue
        }
        lassign [dict get $centers [clock_leaf $flop]] cx cy
        lassign [inst_center $flop] x y
        lappend keyed [list $cy [clock_leaf $flop] $y $flop]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -real -index 0 $keyed]
    set ordered [lsort -real -index 0 [lmap segment $segments {list [lindex [dict get $segment head] 1] $segment}]]
    set start 0
    set before 0
    set after 0
    foreach entry $ordered {
        set segment [lindex $entry 1]
        set flops [dict get $segment flops]
        incr before [leaf_changes $flops]
        set count [expr {[llength $flops] - 2}]
        set members [lmap item [lrange $keyed $start [expr {$start + $count - 1}]] {lindex $item 3}]
        incr start $count

        lassign [dict get $segment head] x y
        set direction [expr {[lindex [dict get $segment tail] 0] >= $x ? 1 : -1}]
        set groups [dict create]
        foreach flop $members {
            dict lappend groups [clock_leaf $flop] $flop
        }
        lassign [dict get $ends [dict get $segment head_net]] first last
        set first_leaf [clock_leaf $first]
        set last_leaf [clock_leaf $last]
        set leaves [lsort -real -index 0 [lmap leaf [dict keys $groups] {
            set rank [expr {$direction * [lindex [dict get $centers $leaf] 0]}]
            if {$leaf eq $first_leaf} {
                set rank -1e12
            } elseif {$leaf eq $last_leaf} {
                set rank 1e12
            }
            list $rank $leaf
        }]]
        set order [list $first]
        lassign [inst_center $first] x y
        foreach item $leaves {
            set walk [walk_from $x $y [dict get $groups [lindex $item 1]]]
            lappend order {*}$walk
            lassign [inst_center [lindex $walk end]] x y
        }
        lappend order $last
        set order [keep_ends_off $order $avoided]
        incr after [leaf_changes $order]

        set net [dict get $segment head_net]
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [output_net $flop QN "[$flop getName]_scan_out"]
        }
    }
    puts "SCAN CUT [set ::design]: [llength $pool] flops in [llength $segments] segments, leaf changes $before before, $after after"
}

# First net behind a chain's head pin, through repeaters, that feeds an SI.
proc chain_head_net {net} {
    while {1} {
        set repeater NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[is_repeater [$iterm getInst]]} {
                set repeater [$iterm getInst]
            }
        }
        if {$repeater == "NULL"} {
            error "no scan input behind [$net getName]"
        }
        set net [[$repeater getFirstOutput] getNet]
    }
}

proc chain_segment {head_net head_point tail_bterm} {
    set head_net [chain_head_net $head_net]
    lassign [chain_tail_pin $tail_bterm] tail_sink tail_driver
    return [dict create head_net $head_net head $head_point tail [bterm_center $tail_bterm] \
        tail_sink $tail_sink flops [segment_of $head_net $tail_driver]]
}
