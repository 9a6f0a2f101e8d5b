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
# that held the scan outputs low in the netlist.
proc remove_idle_drivers {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![is_tie $inst] && ![is_repeater $inst]} {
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
