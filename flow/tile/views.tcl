source $::env(FLOW_DIR)/common/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(BLOCK_VIEWS)

read_libraries [dict get $corner_names $corner]
read_db $results/final.odb

# The views are written in the functional mode, without the input drivers,
# which the model would count into every arc.
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

# PARASITICS
# The routed tile is extracted once, by OpenROAD, and each corner reads the
# same file, since the platform has one set of rules.
read_spef $results/final.spef

write_timing_model -library_name kf_tile_$corner -cell_name kf_tile $views/kf_tile_$corner.lib

# ABSTRACT
# The abstract blocks every routing layer that the tile uses, and the cuts
# between them, over its whole outline, so the top crosses it on M6 and M7
# only. The writer also obstructs the threshold-voltage implants of the cells,
# which are no routing layers, so its obstructions are written anew.
if {$corner eq "slow"} {
    set lef $views/kf_tile.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text block]} {
        error "$lef: the abstract has no obstructions"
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
        error "$lef: the abstract obstructs no routing layer"
    }

    set die [[ord::get_db_block] getDieArea]
    set outline [format "     RECT  %g %g %g %g ;" [microns [$die xMin]] [microns [$die yMin]] \
        [microns [$die xMax]] [microns [$die yMax]]]
    set obstructions "\n  OBS\n"
    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        if {$name in $metals} {
            set rects [dict get $written $name]
        } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
                  && [[$layer getLowerLayer] getName] in $metals && [[$layer getUpperLayer] getName] in $metals} {
            set rects [list $outline]
        } else {
            continue
        }
        append obstructions "    LAYER $name ;\n" [join $rects \n] \n
    }
    append obstructions "  END\n"

    set channel [open $lef w]
    puts -nonewline $channel [string replace $text {*}$block $obstructions]
    close $channel
}
