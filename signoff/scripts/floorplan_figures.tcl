lassign $argv level log_path figures_path

# The floorplan check's verdict lines, each with the figures to take from it.
set patterns {
    slvt {([0-9.]+)% of ([0-9]+) cells} {slvt_pct cells}
    spare_islands {([0-9]+) complete islands} {spare_islands}
    spare_distance {worst ([0-9.]+) um} {spare_distance_um}
}
if {$level eq "kf_tile"} {
    lappend patterns \
        utilization {([0-9.]+)% placed} {utilization_pct} \
        outline {height over width ([0-9.]+)} {height_over_width} \
        pin_pairs {([0-9]+) west inputs with east outputs} {pin_pairs}
} else {
    lappend patterns \
        outline {width over height ([0-9.]+), notch ([0-9.]+) of the width by ([0-9.]+) of the height} \
            {width_over_height notch_width_share notch_height_share} \
        tile_row {channels ([0-9.]+) to ([0-9.]+) um} {channel_min_um channel_max_um}
}

if {![file isfile $log_path]} {
    puts "ERROR: missing log $log_path"
    exit 1
}
set channel [open $log_path]
set text [read $channel]
close $channel

set figures {}
set failed {}
foreach {check pattern names} $patterns {
    if {![regexp -line "^(PASS|FAIL) $check: (.*)\$" $text -> verdict detail]} {
        puts "ERROR: the floorplan check printed no verdict for $check"
        exit 1
    }
    set values [lrange [regexp -inline $pattern $detail] 1 end]
    if {[llength $values] != [llength $names]} {
        puts "ERROR: cannot read the figures of $check: $detail"
        exit 1
    }
    foreach name $names value $values {
        lappend figures "FIGURE ${level}_$name $value"
    }
}
foreach {line verdict check} [regexp -all -inline -line {^(FAIL) ([a-z_]+):.*$} $text] {
    lappend failed $check
}
if {![regexp -line "^CHECK $level: (\[0-9\]+) failed\$" $text -> count]} {
    puts "ERROR: the floorplan check of $level did not finish"
    exit 1
}
lappend figures "FIGURE ${level}_floorplan_failed $count"

file mkdir [file dirname $figures_path]
set output [open $figures_path w]
puts $output [join $figures \n]
close $output

if {$count > 0 || [llength $failed] > 0} {
    puts "FLOORPLAN $level FAIL: $count checks failed ([join $failed {, }])"
    exit 1
}
puts "FLOORPLAN $level PASS: figures in $figures_path"
