source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(CHECK_STAGE)
open_stage $stage
set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
# The report holds a warning line for each failed check, with its objects
# indented below. The timer's own messages, such as notes on the tiles'
# timing models, are passed on. Any other line fails.
set report $results/${stage}_setup.rpt
file delete $report
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[string match Warning:* $line]} {
        lappend failures [string range $line 9 end]
    } elseif {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
        puts "NOTE $line"
    } elseif {![string match "  *" $line] && [string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}
close $channel

# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on VDD or VSS, and every shape
# of both nets must reach the grid.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net == "NULL" || [$net getName] ne $wanted} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    lappend failures "[llength $open_pins] supply pins not on VDD or VSS: [lrange $open_pins 0 4]"
}
# Before detailed placement the cells stand off their rails, so the grid is
# checked alone.
set grid_options {}
if {[scan $stage %d] < 6} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $results/${stage}_$net.grid.rpt} message]} {
        lappend failures "$net: $message"
    }
}

# MACROS
# Every macro is fixed, lies inside the die (the L of the top included),
# and overlaps no other macro.
set outline [die_outline]
proc inside_outline {x y outline} {
    set inside 0
    set count [llength $outline]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $outline $index] x0 y0
        lassign [lindex $outline [expr {($index + 1) % $count}]] x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend failures "[$macro getName] is not fixed"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "[$macro getName] is off the manufacturing grid"
    }
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
        set probe_x [expr {$x == [$box xMin] ? $x + 1 : $x - 1}]
        set probe_y [expr {$y == [$box yMin] ? $y + 1 : $y - 1}]
        if {![inside_outline $probe_x $probe_y $outline]} {
            lappend failures "[$macro getName] reaches out of the die"
            break
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "[$macro getName] overlaps [$other getName]"
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    error "$design $stage: [llength $failures] flow checks failed"
}
puts "FLOW CHECKS $design $stage: [llength $macros] macros, supplies and constraints pass"
