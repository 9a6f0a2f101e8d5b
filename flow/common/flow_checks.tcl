source $::env(FLOW_DIR)/common/setup.tcl
open_stage 6_detail_place
set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
set report $results/6_detail_place_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[string match Warning:* $line]} {
        lappend failures [string range $line 9 end]
    }
}
close $channel

# SUPPLY CONNECTIONS
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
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
    error "$design: [llength $failures] flow checks failed"
}
puts "FLOW CHECKS $design: [llength $macros] macros, supplies and constraints pass"
