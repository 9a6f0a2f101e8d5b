source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/spares.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE) both
read_spef $::env(SPEF)
set block [ord::get_db_block]
set scratch_nets 0

# A used spare flop is timed on a scratch copy of a routed layout: its data
# input is taken off the tie and fed from a source through none to all of its
# island's delay cells. The new nets have no wires, which makes the data
# early, so the hold slack errs low. Nothing is written back.

proc island_of {inst} {
    return [lindex [split [string range [$inst getName] [string length $::spare_prefix] end] _] 0]
}

proc leaf_net {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc distance_to_point {inst x y} {
    lassign [inst_center $inst] ix iy
    return [expr {hypot($ix - $x, $iy - $y)}]
}

proc hold_slack {pin_name} {
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack eq "" || $slack > 1e6} {
        error "$pin_name has no hold check"
    }
    return $slack
}

# Feeds the flop's D from net source through the island's delay cells one at
# a time, and returns the FF hold slack after each step.
proc chain_slacks {flop source} {
    set block [ord::get_db_block]
    set island [island_of $flop]
    set delays {}
    foreach inst [spare_insts] {
        if {[island_of $inst] eq $island && [string match HB* [[$inst getMaster] getName]]} {
            lappend delays $inst
        }
    }
    # HB4 cells first
    set delays [lsort -command {apply {{a b} {
        expr {[string compare [[$b getMaster] getName] [[$a getMaster] getName]]}
    }}} $delays]
    # A fix releases the spares that it takes.
    foreach inst [concat [list $flop] $delays] {
        $inst setDoNotTouch 0
    }
    set data [$flop findITerm D]
    if {[$data getNet] != "NULL"} {
        [$data getNet] setDoNotTouch 0
    }
    set slacks {}
    $data disconnect
    $data connect $source
    lappend slacks [hold_slack [$flop getName]/D]
    set net $source
    foreach cell $delays {
        set input [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        $input disconnect
        $input connect $net
        set net [odb::dbNet_create $block scratch_spare_[incr ::scratch_nets]]
        [$cell getFirstOutput] connect $net
        $data disconnect
        $data connect $net
        lappend slacks [hold_slack [$flop getName]/D]
    }
    return $slacks
}

# SOURCES
# The flop nearest the core's middle is fed from the worst of the registers
# on other leaves within the reach, from the nearest chain data input port,
# and at the top from the nearest tile output.
set reach [dbu $::env(SPARE_REACH)]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc nearest_flop {x y} {
    return [lindex [lsort -real -index 1 [lmap inst [spare_flops] {
        lassign [inst_center $inst] fx fy
        list $inst [expr {hypot($fx - $x, $fy - $y)}]
    }]] 0 0]
}
proc report_chain {flop source label} {
    puts [format "SPARE HOLD %s %s into %s (leaf %s): %s ps with 0 to 3 delay cells" $::design $label \
        [$flop getName] [leaf_net $flop] [join [lmap slack [chain_slacks $flop $source] {format %.1f $slack}] " / "]]
}

set flop [nearest_flop $middle_x $middle_y]
set data [$flop findITerm D]
[$data getNet] setDoNotTouch 0
$flop setDoNotTouch 0
foreach inst [spare_insts] {
    if {[is_tie $inst]} {
        [[$inst getFirstOutput] getNet] setDoNotTouch 0
    }
}
set worst {}
set register {}
set candidates 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [is_spare $inst] || [clock_source $inst] ne "clk"} {
        continue
    }
    if {[leaf_net $inst] eq [leaf_net $flop] || [distance $inst $flop] > $reach || [[$inst findITerm QN] getNet] == "NULL"} {
        continue
    }
    $data disconnect
    $data connect [[$inst findITerm QN] getNet]
    set slack [hold_slack [$flop getName]/D]
    incr candidates
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set register $inst
    }
}
if {$register eq ""} {
    error "no register on another leaf within $::env(SPARE_REACH) um of [$flop getName]"
}
$data disconnect
report_chain $flop [[$register findITerm QN] getNet] [format "register %s (leaf %s, %.1f um, worst of %d)" \
    [$register getName] [leaf_net $register] [microns [distance $register $flop]] $candidates]

# The lowest input port of each pattern
foreach pattern $::env(SPARE_PORTS) {
    set port [lindex [lsort -real -index 1 [lmap bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        list $bterm [lindex [bterm_center $bterm] 1]
    }]] 0 0]
    if {$port eq ""} {
        error "no input port matches $pattern"
    }
    lassign [bterm_center $port] x y
    set flop [nearest_flop $x $y]
    report_chain $flop [$port getNet] [format "port %s (%.1f um)" [$port getName] [microns [distance_to_point $flop $x $y]]]
}

foreach pattern [expr {[info exists ::env(SPARE_BLOCK_PINS)] ? $::env(SPARE_BLOCK_PINS) : {}}] {
    lassign [split $pattern /] inst_name pin_pattern
    set inst [$block findInst $inst_name]
    set pins [lmap iterm [$inst getITerms] {
        expr {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" ? $iterm : [continue]}
    }]
    set pin [lindex $pins 0]
    if {$pin eq ""} {
        error "no connected pin matches $pattern"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set flop [nearest_flop $x $y]
    report_chain $flop [$pin getNet] [format "block output %s/%s (%.1f um)" $inst_name [[$pin getMTerm] getName] \
        [microns [distance_to_point $flop $x $y]]]
}
