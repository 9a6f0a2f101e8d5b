source [file join [file dirname [info script]] load_design.tcl]

load_top
set unannotated [unannotated_drivers]

# SLACK
set results [open $report_dir/$view.txt.partial w]
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts $results "FIGURE setup_wns_ps [ps $setup_wns]"
puts $results "FIGURE setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $results "FIGURE hold_wns_ps [ps $hold_wns]"
puts $results "FIGURE hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
puts $results "FIGURE unannotated_drivers $unannotated"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/${view}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${view}_hold.rpt

# TILE BOUNDARY
# The worst slack through every pin of every tile, in both views. Through an
# input pin it is the worst over the loads on the tile's side (the tile's own
# pin in the model view). Through an output pin it is the worst over the
# loads outside the tile, down into a neighbour's inputs where the net joins
# two tiles directly.
proc leaf_pins {net} {
    set pins {}
    if {![found $net]} {
        return {}
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc inside_net {tile port} {
    return [get_nets -quiet [list $tile/$port]]
}

proc loads_beyond {pin tile} {
    global view
    set loads {}
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        set name [get_full_name $other]
        if {[string match $tile/* $name]} {
            continue
        }
        if {[get_property $other direction] ne "input"} {
            continue
        }
        if {$view eq "flat" && [get_property $other is_hierarchical]} {
            regexp {^([^/]+)/(.*)$} $name -> instance port
            lappend loads {*}[leaf_pins [inside_net $instance $port]]
        } else {
            lappend loads $other
        }
    }
    return $loads
}

# Worst slack through any of the pins, as "slack start end". A pin's own
# slack is that of the worst path through it, so one search serves all pins.
proc worst {pins side} {
    if {[llength $pins] == 0} {
        return {untimed - -}
    }
    set slack ""
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {![string is double -strict $value] || abs($value) > 1e20} {
            continue
        }
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return {untimed - -}
    }
    return [list [format %.1f $slack] register register]
}

# The port budgets count from the mean clock arrival over the registers that
# each view sees, so paths from and to ports differ between the views by
# design. Once the figures above are taken, every port delay is counted from
# its clock's edge at the source instead, the same in both views, so that the
# pins reached from ports (scan_en, the chain inputs) are compared too.
set port_constraints $report_dir/${view}_ports.sdc
write_sdc -no_timestamp $port_constraints
set channel [open $port_constraints]
set port_delays [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay }]
close $channel
if {[llength $port_delays] == 0} {
    puts "ERROR: no port delay in $port_constraints"
    exit 1
}
unset_input_delay [all_inputs -no_clocks]
unset_output_delay [all_outputs]
foreach command $port_delays {
    eval [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {}]
}

# The open timer's early pin slacks leave out the credit for the clock path
# that launch and capture share, so both views are compared without it. A
# path through a tile pin shares only the top's tree, which both views hold.
set sta_crpr_enabled 0

set boundary_pins 0
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set port [get_property $pin lib_pin_name]
        if {$view eq "flat"} {
            set port [lindex [split [get_full_name $pin] /] end]
        }
        # The model view has supply pins, which the top leaves open.
        if {$port in {clk} || [get_property $pin direction] ni {input output}
            || ![found [get_nets -quiet -of_objects $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            if {$view eq "flat"} {
                set loads [leaf_pins [inside_net $tile $port]]
            } else {
                set loads [list $pin]
            }
        } else {
            set loads [loads_beyond $pin $tile]
        }
        puts $results [list BOUNDARY $tile/$port [get_property $pin direction] [llength $loads] \
            {*}[worst $loads max] {*}[worst $loads min]]
        incr boundary_pins
    }
}
puts $results "FIGURE boundary_pins $boundary_pins"
close $results
file rename -force $report_dir/$view.txt.partial $report_dir/$view.txt
puts "FLAT TIMING $view $mode $corner: setup [ps $setup_wns] ps, hold [ps $hold_wns] ps, $boundary_pins tile pins"
