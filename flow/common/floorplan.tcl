# Origin and step, in dbu, of a layer's tracks along one axis.
proc track_pattern {layer_name axis} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$axis == "x"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set origin [lindex $coordinates 0]
    return [list $origin [expr {[lindex $coordinates 1] - $origin}]]
}

proc snap_to_track {layer_name axis value} {
    lassign [track_pattern $layer_name $axis] origin step
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Ports whose names match the patterns, in the order of the patterns and
# buses in bit order.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $names} {
                lappend group $name
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spreads the ports evenly, in the order given, over the stretch low..high
# (microns) of one edge. The side tells which way the edge faces from the die:
# a pin shape never reaches past the edge.
proc place_edge_pins {ports side edge low high layer_name} {
    set count [llength $ports]
    if {$count == 0} {
        return {}
    }
    if {$side in {west east}} {
        set axis y
    } else {
        set axis x
    }
    lassign [track_pattern $layer_name $axis] origin pitch
    set span [expr {[dbu $high] - [dbu $low]}]
    set step [expr {($span / $count) / $pitch * $pitch}]
    if {$step < 2 * $pitch} {
        error "[llength $ports] pins do not fit on the $side edge between $low and $high um"
    }
    set first [snap_to_track $layer_name $axis [expr {[dbu $low] + ($span - ($count - 1) * $step) / 2}]]

    set width [microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    set length 0.084
    set positions {}
    foreach port $ports {
        set along [microns $first]
        switch $side {
            west  { set location [list [expr {$edge + $length / 2}] $along] }
            east  { set location [list [expr {$edge - $length / 2}] $along] }
            south { set location [list $along [expr {$edge + $length / 2}]] }
            north { set location [list $along [expr {$edge - $length / 2}]] }
        }
        if {$axis == "y"} {
            set size [list $length $width]
        } else {
            set size [list $width $length]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        lappend positions $first
        incr first $step
    }
    return $positions
}

# Keeps the cells inside the box (microns); other cells may enter it too.
proc region_for {name cells box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
}
