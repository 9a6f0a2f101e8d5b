package require json

lassign $argv signoff_dir tolerance layouts
set runs [lrange $argv 3 end]

proc fail {text} {
    puts "HANDOFF_READBACK FAIL: $text"
    exit 1
}

proc read_file {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# SIGN-OFF FIGURES
# Each level's report must come from a run on the layout that the views were
# made from, which its input sums show.
proc signoff_figures {level} {
    set report [json::json2dict [read_file $::signoff_dir/$level/report.json]]
    if {![dict exists $::layouts $level]} {
        fail "no layout given for $level"
    }
    set def [dict get $::layouts $level]
    set sum [lindex [exec sha256sum $def] 0]
    if {$sum ni [dict values [dict get $report inputs]]} {
        fail "$::signoff_dir/$level/report.json was not run on $def"
    }
    return [dict get $report figures]
}

proc signoff_ps {figures name} {
    if {![dict exists $figures $name]} {
        fail "the sign-off report has no figure $name"
    }
    return [expr {1000.0 * [dict get $figures $name]}]
}

# COMPARISON
set figures {}
set worst 0.0
set misses 0
if {![llength $runs]} {
    fail "no read-back runs"
}
set rows {}
foreach path $runs {
    set line [string trim [read_file $path]]
    if {![regexp {^READBACK (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$} $line -> level mode corner setup hold]} {
        fail "unparsed read-back in $path: $line"
    }
    if {![dict exists $figures $level]} {
        dict set figures $level [signoff_figures $level]
    }
    set signed_setup [signoff_ps [dict get $figures $level] setup_slack_${mode}_${corner}_ns]
    set signed_hold [signoff_ps [dict get $figures $level] hold_slack_${mode}_${corner}_ns]
    lappend rows [format "%-11s %-6s %-6s  %+8.1f %+8.1f  %+8.1f %+8.1f" $level $mode $corner \
        $setup $signed_setup $hold $signed_hold]
    foreach difference [list [expr {abs($setup - $signed_setup)}] [expr {abs($hold - $signed_hold)}]] {
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
            incr misses
        }
    }
}

puts [format "%-11s %-6s %-6s  %8s %8s  %8s %8s" level mode corner "setup" "sign-off" "hold" "sign-off"]
puts [join $rows \n]
set summary [format "%d runs, worst difference %.1f ps against %.1f ps allowed" [llength $runs] $worst $tolerance]
if {$misses} {
    fail "$misses slacks differ from sign-off, $summary"
}
puts "HANDOFF_READBACK PASS: $summary"
