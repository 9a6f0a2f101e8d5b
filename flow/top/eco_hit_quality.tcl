source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/held_route.tcl
set ::clock_tree_built 1

# OUTPUTS
# The stage writes a final.odb of its own, so it refuses to run in the
# released layout's folder. An earlier run's outputs go first, so that a
# failed run leaves none behind.
file mkdir $results
if {[file normalize $::env(ECO_START)] eq [file normalize $results/final.odb]} {
    error "RESULTS holds the start database $::env(ECO_START)"
}
set channel [open $::env(ECO_CHAINS_IN)]
set chains [read $channel]
close $channel
foreach name {final.odb final.def final.v scan_chains.txt eco_changes.txt eco_layers.txt eco_timing.txt eco_paths.rpt} {
    file delete $results/$name
}

read_corner_libraries
read_db $::env(ECO_START)
read_mode_constraints
define_mode_scenes {slow fast}
source $platform_dir/setRC.tcl
set_flow_dont_use
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# OBJECTS BY NAME
# A change list may write brackets plain or escaped, as the layout names them.
proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object != "NULL"} {
            return $object
        }
    }
    return NULL
}

proc net_name {net} {
    if {$net == "NULL"} {
        return -
    }
    return [$net getName]
}

proc sta_nets {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set nets [get_nets -quiet $candidate]
        if {[llength $nets] > 0} {
            return $nets
        }
    }
    return {}
}

# CHANGE LIST
set changes {}
set problems {}
set listed_pins [dict create]
set channel [open $::env(ECO_CHANGES)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set hash [string first # $line]
    set note ""
    if {$hash >= 0} {
        set note [string trim [string range $line [expr {$hash + 1}] end]]
        set line [string range $line 0 [expr {$hash - 1}]]
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
        continue
    }
    if {[llength $fields] != 3} {
        lappend problems "line $number: [llength $fields] fields, not instance, pin and net"
        continue
    }
    lassign $fields inst_name pin_name net_after
    set where "line $number ($inst_name $pin_name)"
    set inst [find_object Inst $inst_name]
    if {$inst == "NULL"} {
        lappend problems "$where: no instance $inst_name"
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL"} {
        lappend problems "$where: [[$inst getMaster] getName] has no pin $pin_name"
        continue
    }
    if {[dict exists $listed_pins [$inst getName]/$pin_name]} {
        lappend problems "$where: the pin is listed twice"
        continue
    }
    dict set listed_pins [$inst getName]/$pin_name 1
    set present [$iterm getNet]

    # A used spare flop keeps its clock leaf, scan enable and chain place, and
    # no register leaves its chain or its clock.
    if {[$iterm getSigType] in {POWER GROUND}} {
        lappend problems "$where: a supply pin"
    } elseif {[is_flop $inst] && $pin_name in {CLK SE SI}} {
        lappend problems "$where: clock and scan pins stay"
    } elseif {[is_spare $inst] && [is_flop $inst] && ![$iterm isInputSignal]} {
        lappend problems "$where: a spare flop's output carries its chain"
    } elseif {[is_spare $inst] && [is_tie $inst]} {
        lappend problems "$where: the island's tie stays"
    } elseif {![is_spare $inst] && ![$iterm isInputSignal]} {
        lappend problems "$where: only inputs of released cells move"
    } elseif {$present != "NULL" && [$present getSigType] eq "CLOCK"} {
        lappend problems "$where: the pin is on clock net [$present getName]"
    }

    set target [find_object Net $net_after]
    if {$target != "NULL"} {
        if {[$target getSigType] in {POWER GROUND CLOCK} || [$target isSpecial]} {
            lappend problems "$where: $net_after is a [string tolower [$target getSigType]] net"
        }
        if {$target eq $present} {
            lappend problems "$where: the pin is on $net_after already"
        }
    }
    if {$note ne ""} {
        set net_before [string trim [lindex [split $note ,] 0]]
        if {$net_before ne "" && [find_object Net $net_before] ne $present} {
            lappend problems "$where: on [net_name $present], not on $net_before"
        }
    }
    lappend changes [list $inst $pin_name $net_after]
}
close $channel
if {[llength $changes] == 0} {
    lappend problems "no connection in $::env(ECO_CHANGES)"
}
foreach problem $problems {
    puts "ECO CHANGE LIST $problem"
}
if {[llength $problems] > 0} {
    error "[llength $problems] lines of $::env(ECO_CHANGES) cannot be applied"
}
puts "ECO $design: [llength $changes] connections in $::env(ECO_CHANGES)"

# START STATE
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc special_signature {net} {
    set words {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via == "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend words [$via getName]
            } else {
                lappend words [[$box getTechLayer] getName]
            }
            lappend words [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $words
}

proc wire_states {} {
    set states [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        set signature {}
        if {$wire != "NULL"} {
            set signature [wire_signature $wire]
        }
        dict set states [$net getName] [list $signature [special_signature $net]]
    }
    return $states
}

# Every shape of a net's wire, via cuts and enclosures included, by layer,
# and the length of its segments along their centre lines.
proc wire_shapes {net} {
    set shapes [dict create]
    set wire [$net getWire]
    if {$wire == "NULL"} {
        return $shapes
    }
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via == "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                dict lappend shapes [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                if {[$layer getType] eq "CUT"} {
                    dict incr shapes "[$layer getName] vias"
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            set width [expr {[$shape xMax] - [$shape xMin]}]
            set height [expr {[$shape yMax] - [$shape yMin]}]
            dict lappend shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            dict incr shapes "$layer length" [expr {max($width, $height) - min($width, $height)}]
        }
    }
    odb::delete_dbWireShapeItr $itr
    odb::delete_dbShape $shape
    return $shapes
}

set start_cells [cell_states]
set start_wires [wire_states]
set start_faults [wiring_faults]

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. For extraction they
# take the platform's values, which its RC settings give in kilohms, and the
# saved database keeps the LEF's.
set channel [open $platform_dir/setRC.tcl]
set via_values [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]]
close $channel
proc set_via_resistance {on} {
    set tech [ord::get_db_tech]
    foreach {line layer kilohms} $::via_values {
        if {$on} {
            dict set ::lef_via_resistance $layer [[$tech findLayer $layer] getResistance]
            [$tech findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
        } else {
            [$tech findLayer $layer] setResistance [dict get $::lef_via_resistance $layer]
        }
    }
}

# TIMING
set scenes {slow {func SS} fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}

proc extract_and_read {spef} {
    set_via_resistance 1
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    set_via_resistance 0
    foreach scene [dict keys $::scenes] {
        read_spef -corner $scene $spef
    }
}

# Worst slack of a scene's paths, over every path group, in ps; "none"
# where no path is found.
proc worst_slack {scene side args} {
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $scene -format slack_only {*}$args
    set text [sta::redirect_string_end]
    set worst none
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^\s*Group\s+Slack|^-+$} $line]} {
            continue
        }
        if {[string match "No paths*" [string trim $line]]} {
            return none
        }
        if {![regexp {^(.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
            error "unread line of the $scene $side slack report: $line"
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    return [format %.2f $worst]
}

# Slack of every scene, setup and hold, over the design and through each net.
proc timing_figures {net_names} {
    set figures [dict create]
    dict for {scene kind} $::scenes {
        foreach side {max min} {
            dict set figures "$scene $side" [worst_slack $scene $side]
            foreach name $net_names {
                set nets [sta_nets $name]
                set slack none
                if {[llength $nets] > 0} {
                    set slack [worst_slack $scene $side -through $nets]
                }
                dict set figures "$scene $side $name" $slack
            }
        }
    }
    return $figures
}

set released_nets {}
foreach change $changes {
    lassign $change inst pin_name net_after
    foreach net [list [[$inst findITerm $pin_name] getNet] [find_object Net $net_after]] {
        if {$net != "NULL"} {
            lappend released_nets [$net getName]
        }
    }
}
set released_nets [lsort -unique $released_nets]
extract_and_read $results/eco_start.spef
set start_timing [timing_figures $released_nets]

# CONNECTIONS
# Spares and their tie nets are dont_touch, which bars any connection. It is
# lifted for the edit and set again.
global_route -start_incremental
set touched [dict create]
set applied {}
set created {}
foreach change $changes {
    lassign $change inst pin_name net_after
    set iterm [$inst findITerm $pin_name]
    set present [$iterm getNet]
    set target [find_object Net $net_after]
    if {$target == "NULL"} {
        set target [odb::dbNet_create $block $net_after]
        lappend created $net_after
    }
    set untouchable {}
    foreach object [list $inst $present $target] {
        if {$object != "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend untouchable $object
        }
    }
    if {$present != "NULL"} {
        $iterm disconnect
        dict set touched [$present getName] $present
    }
    $iterm connect $target
    dict set touched [$target getName] $target
    foreach object $untouchable {
        $object setDoNotTouch 1
    }
    lappend applied [list [$inst getName] $pin_name [net_name $present] [$target getName]]
}

# Each changed net keeps one driver at most, and one if it has loads.
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        lappend problems "$name has $drivers drivers and $loads loads"
    }
}
foreach problem $problems {
    puts "ECO CONNECTIONS $problem"
}
if {[llength $problems] > 0} {
    error "[llength $problems] changed nets have no driver or several"
}
puts "ECO $design: [llength $applied] connections applied, [llength $created] nets created, [dict size $touched] nets to route"

set old_shapes [dict create]
dict for {name net} $touched {
    dict set old_shapes $name [wire_shapes $net]
}

# ROUTES
set route_start [clock seconds]
set displaced [route_holding_others $touched $results/eco_route_drc.rpt $start_cells]
puts "ECO $design: routed in [expr {[clock seconds] - $route_start}] s, [dict size $displaced] other nets displaced"

# CHECKS
set failures {}
detailed_route -check_only -output_drc $results/final_drc.rpt
if {![file exists $results/final_drc.rpt]} {
    lappend failures "the router wrote no report"
} else {
    set violations [drc_violation_count $results/final_drc.rpt]
    if {$violations > 0} {
        lappend failures "$violations routing violations"
    }
}
set faults [wiring_faults]
puts "WIRING $design: $faults faults by metal alone, $start_faults at the start"
if {$faults > $start_faults} {
    lappend failures "$faults wiring faults, $start_faults at the start"
}
dict for {name net} $touched {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL"} {
        lappend failures "$name has no wire"
    }
}
dict for {name net} $displaced {
    lappend failures "$name was routed again, though not in the change list"
}

set end_cells [cell_states]
set cell_changes {added 0 removed 0 moved 0 resized 0}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        dict incr cell_changes removed
        lappend failures "cell $name removed"
        continue
    }
    set end [dict get $end_cells $name]
    if {[lindex $end 0] ne [lindex $state 0]} {
        dict incr cell_changes resized
        lappend failures "cell $name changed from [lindex $state 0] to [lindex $end 0]"
    }
    if {[lrange $end 1 end] ne [lrange $state 1 end]} {
        dict incr cell_changes moved
        lappend failures "cell $name moved from [lrange $state 1 end] to [lrange $end 1 end]"
    }
}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        dict incr cell_changes added
        lappend failures "cell $name added"
    }
}

set end_wires [wire_states]
set kept_wires 0
dict for {name state} $start_wires {
    if {[dict exists $touched $name]} {
        continue
    }
    if {![dict exists $end_wires $name]} {
        lappend failures "net $name removed"
    } elseif {[lindex [dict get $end_wires $name] 0] ne [lindex $state 0]} {
        lappend failures "net $name lost or changed its wire"
    } elseif {[lindex [dict get $end_wires $name] 1] ne [lindex $state 1]} {
        lappend failures "net $name changed its special wire"
    } else {
        incr kept_wires
    }
}
dict for {name state} $end_wires {
    if {![dict exists $start_wires $name] && ![dict exists $touched $name]} {
        lappend failures "net $name added"
    }
}
puts "ECO $design: cells added [dict get $cell_changes added], removed [dict get $cell_changes removed],\
    moved [dict get $cell_changes moved], resized [dict get $cell_changes resized]; $kept_wires other nets keep their wires"
foreach failure [lrange $failures 0 49] {
    puts "ECO CHECK $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] checks of the metal-only fix failed"
}

save_stage final
set channel [open $results/scan_chains.txt w]
puts -nonewline $channel $chains
close $channel

# CHANGE RECORD
set channel [open $results/eco_changes.txt w]
puts $channel "nets_rerouted [dict size $touched]"
puts $channel "nets_created [llength $created]"
foreach kind {added removed moved resized} {
    puts $channel "cells_$kind [dict get $cell_changes $kind]"
}
foreach entry $applied {
    puts $channel "connection [join $entry]"
}
foreach name [lsort [dict keys $touched]] {
    puts $channel "net $name"
}
close $channel

# WIRES BY LAYER
# A layer's mask changes where the changed nets' shapes on it differ from
# the released ones.
set new_shapes [dict create]
dict for {name net} $touched {
    dict set new_shapes $name [wire_shapes $net]
}
set channel [open $results/eco_layers.txt w]
puts $channel [format "%-6s %12s %12s %10s %10s %s" layer start_um final_um start_vias final_vias mask]
foreach layer [[ord::get_db_tech] getLayers] {
    set layer_name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set figures {}
    foreach shapes_by_net [list $old_shapes $new_shapes] {
        set length 0
        set vias 0
        set shapes {}
        dict for {name shapes_of_net} $shapes_by_net {
            if {[dict exists $shapes_of_net "$layer_name length"]} {
                incr length [dict get $shapes_of_net "$layer_name length"]
            }
            if {[dict exists $shapes_of_net "$layer_name vias"]} {
                incr vias [dict get $shapes_of_net "$layer_name vias"]
            }
            if {[dict exists $shapes_of_net $layer_name]} {
                lappend shapes {*}[dict get $shapes_of_net $layer_name]
            }
        }
        lappend figures $length $vias [lsort $shapes]
    }
    lassign $figures start_length start_vias start_shapes final_length final_vias final_shapes
    set mask [expr {$start_shapes eq $final_shapes ? "same" : "changed"}]
    set line [format "%-6s %12.3f %12.3f %10d %10d %s" $layer_name [microns $start_length] [microns $final_length] \
        $start_vias $final_vias $mask]
    puts $channel $line
    puts "ECO LAYER $line"
}
close $channel

# REPORTS
extract_and_read $results/eco_final.spef
set final_timing [timing_figures [lsort [dict keys $touched]]]
set channel [open $results/eco_timing.txt w]
puts $channel [format "%-12s %-6s %-6s %-5s %-40s %10s %10s" scene mode corner check through start_ps final_ps]
dict for {key final} $final_timing {
    lassign $key scene side name
    if {$name eq ""} {
        set name design
    }
    lassign [dict get $scenes $scene] mode corner
    set start none
    if {[dict exists $start_timing $key]} {
        set start [dict get $start_timing $key]
    }
    set line [format "%-12s %-6s %-6s %-5s %-40s %10s %10s" $scene $mode $corner [dict get {max setup min hold} $side] \
        $name $start $final]
    puts $channel $line
    puts "ECO TIMING $line"
}
close $channel

set report $results/eco_paths.rpt
file delete $report
dict for {scene kind} $scenes {
    foreach side {max min} {
        report_checks -path_delay $side -scenes $scene -group_path_count 5 -fields {slew cap fanout} >> $report
        dict for {name net} $touched {
            set nets [sta_nets $name]
            if {[llength $nets] > 0} {
                report_checks -path_delay $side -scenes $scene -through $nets -unconstrained -fields {slew cap fanout} >> $report
            }
        }
    }
}
puts "ECO $design: [dict size $touched] nets routed again, [llength $applied] connections, no cell or other wire changed"
