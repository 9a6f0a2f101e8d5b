source [file join [file dirname [info script]] load_design.tcl]

load_top
set unannotated [unannotated_drivers]

# Late arrivals at the flops' clock pins, counted from the clock port. The
# SRAMs' clock pins are not flops and stay out.
proc flop_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            puts "ERROR: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        lappend arrivals [list [get_full_name $pin] $arrival]
    }
    return $arrivals
}

proc spread {arrivals} {
    set values [lmap entry $arrivals {lindex $entry 1}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set results [open $report_dir/clocks.txt.partial w]
puts $results "FIGURE unannotated_drivers $unannotated"

# BLOCK
foreach clock {clk ring_clk} {
    set arrivals [flop_arrivals $clock]
    if {[llength $arrivals] == 0} {
        puts "ERROR: no flops on $clock"
        exit 1
    }
    lassign [spread $arrivals] early late
    puts $results "FIGURE ${clock}_flops [llength $arrivals]"
    puts $results [format "FIGURE %s_root_to_flop_ps %.1f" $clock $late]
    puts $results [format "FIGURE %s_skew_ps %.1f" $clock [expr {$late - $early}]]
    set sorted [lsort -real -index 1 $arrivals]
    puts $results "EARLIEST [lindex $sorted 0]"
    puts $results "LATEST [lindex $sorted end]"
}

# TILES
# A tile's insertion counts from the first cells on its clock net inside the
# tile, so the short wire from the pin to those cells is left out.
set compute_flops [flop_arrivals clk]
foreach tile $tiles {
    set inside [lsearch -all -inline -glob -index 0 $compute_flops $tile/*]
    if {[llength $inside] == 0} {
        puts "ERROR: no flops found in $tile"
        exit 1
    }
    set entry_arrival ""
    set clock_net [get_nets -quiet [list $tile/clk]]
    if {![found $clock_net]} {
        puts "ERROR: no clock net found inside $tile"
        exit 1
    }
    foreach pin [get_pins -quiet -of_objects $clock_net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$entry_arrival eq "" || $arrival < $entry_arrival} {
            set entry_arrival $arrival
        }
    }
    if {$entry_arrival eq ""} {
        puts "ERROR: no clock net found inside $tile"
        exit 1
    }
    lassign [spread $inside] early late
    puts $results [format "FIGURE %s_flops %d" $tile [llength $inside]]
    puts $results [format "FIGURE %s_insertion_ps %.1f" $tile [expr {$late - $entry_arrival}]]
    puts $results [format "FIGURE %s_skew_ps %.1f" $tile [expr {$late - $early}]]
}
close $results
file rename -force $report_dir/clocks.txt.partial $report_dir/clocks.txt
report_clock_latency -include_internal_latency > $report_dir/clock_latency.rpt
puts "CLOCK TREE $mode $corner: [llength $compute_flops] flops on clk"
