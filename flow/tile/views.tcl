source $::env(FLOW_DIR)/common/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(BLOCK_VIEWS)

read_libraries [dict get $corner_names $corner]
read_db $results/final.odb

# ABSTRACT
# The abstract blocks every routing layer that the tile uses over its whole
# outline, so the top crosses it on M6 and M7 only, and the cuts between them
# over the box that the tile's own cuts fill. The writer also obstructs the
# threshold-voltage implants of the cells, which are no routing layers, so its
# obstructions are written anew.
# A cut obstruction over the whole outline reaches the pins. One via of TR12
# beside a pin then lay 18 nm from it, under the 34 nm cut spacing, although
# the nearest cut of the tile is 54 nm away.
proc add_cuts {via box} {
    upvar #0 cut_extents extents
    set boxes [$via getBoxes]
    set x [expr {[$box xMin] - [tcl::mathfunc::min {*}[lmap shape $boxes {$shape xMin}]]}]
    set y [expr {[$box yMin] - [tcl::mathfunc::min {*}[lmap shape $boxes {$shape yMin}]]}]
    foreach shape $boxes {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} {
            continue
        }
        set cut [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[dict exists $extents [$layer getName]]} {
            lassign [dict get $extents [$layer getName]] x0 y0 x1 y1
            set cut [list [expr {min($x0, [lindex $cut 0])}] [expr {min($y0, [lindex $cut 1])}] \
                [expr {max($x1, [lindex $cut 2])}] [expr {max($y1, [lindex $cut 3])}]]
        }
        dict set extents [$layer getName] $cut
    }
}

# The abstract is written before the timing model, so that a fault here
# leaves no view that make would take as current.
if {$::env(VIEW_SCAN_EN) ni {free held}} {
    error "VIEW_SCAN_EN is $::env(VIEW_SCAN_EN), not free or held"
}
set scan_en_free [expr {$::env(VIEW_SCAN_EN) eq "free"}]
if {$corner eq "slow" && $scan_en_free} {
    set lef $views/kf_tile.lef
    write_abstract_lef -bloat_occupied_layers $lef.raw

    set channel [open $lef.raw]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text block]} {
        error "$lef.raw: the abstract has no obstructions"
    }

    set written {}
    foreach line [split [string range $text {*}$block] \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
            dict set written $name {}
        } elseif {[string match *RECT* $line]} {
            dict lappend written $name $line
        }
    }

    set metals {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [dict exists $written [$layer getName]]} {
            lappend metals [$layer getName]
        }
    }
    if {![llength $metals]} {
        error "$lef.raw: the abstract obstructs no routing layer"
    }

    # CUT EXTENTS
    set cut_extents {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    add_cuts [expr {$via ne "NULL" ? $via : [$shape getVia]}] $shape
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    add_cuts [expr {$via ne "NULL" ? $via : [$box getBlockVia]}] $box
                }
            }
        }
    }

    set obstructions "\n  OBS\n"
    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        if {$name in $metals} {
            set rects [dict get $written $name]
        } elseif {[dict exists $cut_extents $name] && [[$layer getLowerLayer] getName] in $metals
                  && [[$layer getUpperLayer] getName] in $metals} {
            set rects [list [format "     RECT  %g %g %g %g ;" {*}[lmap dbu [dict get $cut_extents $name] {microns $dbu}]]]
        } else {
            continue
        }
        append obstructions "    LAYER $name ;\n" [join $rects \n] \n
    }
    append obstructions "  END\n"

    set channel [open $lef w]
    puts -nonewline $channel [string replace $text {*}$block $obstructions]
    close $channel
    file delete $lef.raw
}

# TIMING MODEL
# The views are written from the functional constraints, without the input
# drivers, which the model would count into every arc. With scan_en held at 0
# the model would carry no check on it, so the delivered views leave it free
# and serve the shift mode too. The top's layout stages take views with
# scan_en held, with which the released top was laid out.
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$scan_en_free} {
    unset_case_analysis [get_ports scan_en]
}
source $platform_dir/setRC.tcl

# PARASITICS
# The routed tile is extracted once, by OpenROAD, and each corner reads the
# same file, since the platform has one set of rules.
read_spef $results/final.spef

write_timing_model -library_name kf_tile_$corner -cell_name kf_tile $views/kf_tile_$corner.lib
