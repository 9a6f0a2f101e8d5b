# WIRE COPIES
proc wire_signature {wire} {
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return $words
}

# A detached copy lives only as long as the empty net that it was made on.
proc copy_wire {wire} {
    set block [ord::get_db_block]
    set holder [odb::dbNet_create $block "held_wire_copy_[incr ::held_wire_copies]"]
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    $copy detach
    return [list $holder $copy]
}

# Wires that must stay are held as special wires, which the router does not
# move, and become plain wires again from their copies afterwards.
proc hold_wires {nets} {
    set held {}
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire == "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via == "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held [list $net $swire]
    }
    odb::delete_dbWireShapeItr $itr
    odb::delete_dbShape $shape
    return $held
}

# ROUTER REPORTS
# Each violation of a report as the list of its sources (net:NAME, inst:NAME).
proc drc_violations {report_file} {
    set found {}
    if {![file exists $report_file]} {
        return $found
    }
    set channel [open $report_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            lappend found [string trim $sources]
        }
    }
    close $channel
    return $found
}

proc drc_violation_count {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set channel [open $report_file]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
    return $count
}

# ROUTING WITH OTHER WIRES HELD
# The router moves sound wires to make way for the nets that it routes, and
# neither dont_touch nor the order of nets holds them. So every other net's
# wire is copied first, and where the router changed it the copy goes back.
# A listed net that then breaks a rule beside a restored wire loses its wire
# and is routed again, for a few rounds at most.
#
# Routes the nets of the dict touched (name to net) again, and holds every
# other signal net's wire. Cells whose names are not keys of the dict before
# count as new. The caller starts incremental global routing
# (global_route -start_incremental) before it changes the netlist. Returns
# the other nets that had to be routed again as well (name to net).
proc route_holding_others {touched report_file before} {
    set block [ord::get_db_block]
    set saved [dict create]
    set holders {}
    set displaced [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || $wire == "NULL" || [$net isSpecial]} {
            continue
        }
        lassign [copy_wire $wire] holder copy
        lappend holders $holder
        dict set saved [$net getName] [list $net [wire_signature $wire] $copy]
    }
    set to_route $touched
    set count 1
    set last_found {}
    set kept [dict create]
    for {set round 1} {$round <= 8} {incr round} {
        set held [hold_wires [lmap name [dict keys $kept] {lindex [dict get $saved $name] 0}]]
        dict for {name net} $to_route {
            set wire [$net getWire]
            if {$wire != "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        set shut {}
        if {[catch {detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
                -output_drc $report_file -verbose 1} message]} {
            # Held wires can shut a new cell's pin in (DRT-0073). Every held
            # wire over a new cell is then let go.
            if {$message ne "DRT-0073"} {
                error $message
            }
            foreach inst [$block getInsts] {
                if {![dict exists $before [$inst getName]]} {
                    lappend shut [$inst getBBox]
                }
            }
            puts "HELD ROUTE round $round: a new cell's pin was shut in by held wires"
        }

        # RELEASE
        set let_go 0
        foreach entry $held {
            lassign $entry net swire
            foreach cell $shut {
                set over 0
                foreach box [$swire getWires] {
                    if {[$box xMin] <= [$cell xMax] && [$box xMax] >= [$cell xMin] && [$box yMin] <= [$cell yMax] && [$box yMax] >= [$cell yMin]} {
                        set over 1
                        break
                    }
                }
                if {$over} {
                    dict set to_route [$net getName] $net
                    incr let_go
                    break
                }
            }
            odb::dbSWire_destroy $swire
            $net clearSpecial
        }
        if {$shut ne "" && $let_go == 0} {
            error "a pin is shut in, and no held wire lies over a new cell"
        }
        if {$shut ne ""} {
            dict for {name net} $to_route {
                if {[dict exists $saved $name]} {
                    dict set touched $name $net
                    dict set displaced $name $net
                    dict unset kept $name
                    dict unset saved $name
                }
            }
        }

        # RESTORE
        set restored 0
        dict for {name entry} $saved {
            lassign $entry net signature copy
            set wire [$net getWire]
            if {$wire != "NULL" && [wire_signature $wire] eq $signature} {
                continue
            }
            if {$wire != "NULL"} {
                odb::dbWire_destroy $wire
            }
            $copy attach $net
            lassign [copy_wire [$net getWire]] holder again
            lappend holders $holder
            dict set saved $name [list $net $signature $again]
            if {![dict exists $kept $name]} {
                dict set kept $name 1
                incr restored
            }
        }
        if {$shut ne ""} {
            set count 1
            global_route -start_incremental
            continue
        }

        # CHECK
        detailed_route -check_only -output_drc $report_file
        set count [drc_violation_count $report_file]
        puts "HELD ROUTE round $round: [dict size $kept] wires held, $restored new, $count violations"
        if {$count == 0} {
            break
        }

        # NEXT ROUND
        # A listed net in a violation is routed again. A violation between
        # held wires alone, with a new cell, or one that a round of routing
        # did not mend, means that a new cell or pin stands on a held wire:
        # that net is let go, routed again and returned as displaced.
        set to_route [dict create]
        set found [drc_violations $report_file]
        foreach sources $found {
            if {$sources in $last_found} {
                append sources " inst:unmended"
            }
            set listed 0
            set others {}
            foreach source $sources {
                if {![regexp {^net:(.*)$} $source -> name]} {
                    continue
                }
                if {[dict exists $touched $name]} {
                    dict set to_route $name [dict get $touched $name]
                    set listed 1
                } elseif {[dict exists $saved $name]} {
                    lappend others $name
                }
            }
            if {!$listed || [string match {*inst:*} $sources]} {
                foreach name $others {
                    set net [lindex [dict get $saved $name] 0]
                    dict set to_route $name $net
                    dict set touched $name $net
                    dict set displaced $name $net
                    dict unset kept $name
                    dict unset saved $name
                }
            }
        }
        if {[dict size $to_route] == 0} {
            error "$count violations name no net that can be routed again"
        }
        set last_found $found
        global_route -start_incremental
    }
    if {$count > 0} {
        error "$count routing violations left after eight rounds"
    }

    # CLEAN UP
    dict for {name entry} $saved {
        odb::dbWire_destroy [lindex $entry 2]
    }
    foreach holder $holders {
        odb::dbNet_destroy $holder
    }
    puts "HELD ROUTE [dict size $kept] wires of other nets held in place"
    return $displaced
}
