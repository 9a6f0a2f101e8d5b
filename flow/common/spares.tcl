# SPARE CELLS
# Islands of spare cells stand on a grid over the rows and stay where they
# are, so that a later fix can take them with metal changes alone. Every flow
# step that deletes, sizes or buffers cells skips them by their name prefix.

proc spare_insts {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            lappend spares $inst
        }
    }
    return $spares
}

proc spare_flops {} {
    return [lmap inst [spare_insts] {expr {[is_flop $inst] ? $inst : [continue]}}]
}

# Repairs leave dont_touch cells and nets alone. The flops are held apart,
# because the stitch and the clock tree connect them.
proc hold_spares {{flops 1}} {
    foreach inst [spare_insts] {
        if {[is_flop $inst] && !$flops} {
            continue
        }
        $inst setDoNotTouch 1
        if {[is_tie $inst]} {
            [[$inst getFirstOutput] getNet] setDoNotTouch 1
        }
    }
}

proc release_spare_flops {} {
    foreach inst [spare_insts] {
        if {[is_flop $inst]} {
            $inst setDoNotTouch 0
        }
    }
}

# Free stretches of a row, in dbu, outside every box given.
proc free_stretches {row boxes} {
    set row_box [$row getBBox]
    set stretches [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y1 <= [$row_box yMin] || $y0 >= [$row_box yMax]} {
            continue
        }
        set kept {}
        foreach stretch $stretches {
            lassign $stretch low high
            if {$x1 <= $low || $x0 >= $high} {
                lappend kept $stretch
                continue
            }
            if {$x0 > $low} {
                lappend kept [list $low $x0]
            }
            if {$x1 < $high} {
                lappend kept [list $x1 $high]
            }
        }
        set stretches $kept
    }
    return $stretches
}

# Boxes that no island may touch: fixed cells, macros with their halos,
# placement blockages of either kind and the regions named in the settings.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo != "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        if {[$region getName] ni $::spare_keepout_regions} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# The place nearest to a grid point where an island of the given width fits
# in one row, or an empty list.
proc island_place {x y width boxes reach} {
    set best {}
    set best_distance {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        foreach stretch [free_stretches $row $boxes] {
            lassign $stretch low high
            set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
            set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site - $width}]
            if {$high < $low} {
                continue
            }
            set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
            set left [expr {min(max($wanted, $low), $high)}]
            set distance [expr {hypot($left + $width / 2 - $x, $row_y - $y)}]
            if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
                set best [list $row $left]
                set best_distance $distance
            }
        }
    }
    return $best
}

# One island: its cells abut in one row, the tie first. Gate inputs and the
# flop's data input hang on the island's tie, gate outputs stay open, and the
# flop takes the compute clock and the scan enable. The stitch stage links
# its scan pins into a compute chain.
proc add_island {index row left} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    set x $left

    set tie_master [$db findMaster $::spare_tie]
    set tie [odb::dbInst_create $block $tie_master ${::spare_prefix}${index}_tie]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    set x [expr {$x + [$tie_master getWidth]}]
    set tie_net [odb::dbNet_create $block ${::spare_prefix}${index}_tie_net]
    [$tie getFirstOutput] connect $tie_net

    foreach {master_name count} $::spare_island {
        set master [$db findMaster $master_name]
        if {$master == "NULL"} {
            error "spare master $master_name not found"
        }
        set parts [split $master_name _]
        set short [string tolower [lindex $parts 0]_[lindex $parts end]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${::spare_prefix}${index}_${short}_$copy]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            if {[is_flop $inst]} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $::spare_clock_net
                [$inst findITerm SE] connect $::spare_enable_net
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
    }
    return [expr {$x - $left}]
}

proc island_width {} {
    set db [ord::get_db]
    set width [[$db findMaster $::spare_tie] getWidth]
    foreach {master_name count} $::spare_island {
        set width [expr {$width + $count * [[$db findMaster $master_name] getWidth]}]
    }
    return $width
}

# Grid points in dbu over a box, pitch in um.
proc grid_points {x0 y0 x1 y1 pitch} {
    lassign $pitch pitch_x pitch_y
    set pitch_x [dbu $pitch_x]
    set pitch_y [dbu $pitch_y]
    set columns [expr {max(1, int(round(double($x1 - $x0) / $pitch_x)))}]
    set rows [expr {max(1, int(round(double($y1 - $y0) / $pitch_y)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + $step_x / 2 + $column * $step_x}] [expr {$y0 + $step_y / 2 + $row * $step_y}]]
        }
    }
    return $points
}

# The columns beside a row of hardened blocks, from the core's edge to the
# blocks' halo and as high as the blocks.
proc side_columns {} {
    set block [ord::get_db_block]
    set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::block_masters ? $inst : [continue]}}]
    if {[llength $tiles] == 0} {
        return {}
    }
    set core [$block getCoreArea]
    set halo [dbu $::macro_halo]
    set west [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
    set east [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
    set top [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
    return [list \
        [list [$core xMin] [$core yMin] [expr {$west - $halo}] $top] \
        [list [expr {$east + $halo}] [$core yMin] [$core xMax] $top]]
}

proc place_spares {} {
    set block [ord::get_db_block]
    set ::spare_clock_net [[$block findBTerm $::spare_clock] getNet]
    set ::spare_enable_net [[$block findBTerm $::spare_enable] getNet]
    set core [$block getCoreArea]
    set width [island_width]
    set boxes [spare_keepouts]

    # GRID
    # The columns beside the tile row hold the feeder and the merge unit in
    # a few tens of um, so they get a grid of their own.
    set columns [expr {[llength $::spare_side_pitch] > 0 ? [side_columns] : {}}]
    set points {}
    foreach point [grid_points [$core xMin] [$core yMin] [$core xMax] [$core yMax] $::spare_pitch] {
        lassign $point x y
        set inside 0
        foreach column $columns {
            lassign $column x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend points [list {*}$point $::spare_pitch]
        }
    }
    foreach column $columns {
        foreach point [grid_points {*}$column $::spare_side_pitch] {
            lappend points [list {*}$point $::spare_side_pitch]
        }
    }

    # A grid point over a macro takes the nearest free place, unless an
    # island already stands closer than half the pitch.
    set centers {}
    set index 0
    set missed 0
    set covered 0
    foreach point $points {
        lassign $point x y pitch
        lassign $pitch pitch_x pitch_y
        set reach [expr {hypot([dbu $pitch_x], [dbu $pitch_y]) / 2}]
        set spacing [expr {0.5 * min([dbu $pitch_x], [dbu $pitch_y])}]
        set place [island_place $x $y $width $boxes $reach]
        if {$place eq ""} {
            incr missed
            continue
        }
        lassign $place row left
        set row_box [$row getBBox]
        set center_x [expr {$left + $width / 2}]
        set center_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        set near 0
        foreach center $centers {
            if {hypot([lindex $center 0] - $center_x, [lindex $center 1] - $center_y) < $spacing} {
                set near 1
                break
            }
        }
        if {$near} {
            incr covered
            continue
        }
        add_island $index $row $left
        lappend boxes [list $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]
        lappend centers [list $center_x $center_y]
        incr index
    }
    global_connect
    hold_spares 0
    puts [format "SPARES %s: %d islands of %.2f um, %d grid points without room, %d beside an island" \
        $::design $index [microns $width] $missed $covered]
}
