lassign $argv kind figures_path
set runs [lrange $argv 2 end]

# LIMITS
# The specification's targets, in ps.
set model_tolerance 10.0
set block_latency_limit 595.0
set block_skew_limit 100.0
set tile_insertion_limit 350.0
set tile_skew_limit 80.0

set figures {}
set misses {}

proc figure {name value} {
    lappend ::figures "FIGURE $name $value"
}

proc miss {key text} {
    lappend ::misses [format "%-24s %s" $key $text]
}

# A run is a folder named MODE_CORNER. Every line of its results is read,
# and a line that is neither a figure nor a boundary pin stops the judge.
proc read_results {path} {
    if {![file isfile $path]} {
        puts "ERROR: missing results $path"
        exit 1
    }
    set channel [open $path]
    set values [dict create]
    set boundary [dict create]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            FIGURE {
                dict set values [lindex $line 1] [lindex $line 2]
            }
            BOUNDARY {
                dict set boundary [lindex $line 1] [list [lrange $line 4 6] [lrange $line 7 9]]
            }
            EARLIEST - LATEST {}
            default {
                puts "ERROR: unparsed line in $path: $line"
                exit 1
            }
        }
    }
    close $channel
    return [list $values $boundary]
}

proc value {values name path} {
    if {![dict exists $values $name]} {
        puts "ERROR: $path has no figure $name"
        exit 1
    }
    return [dict get $values $name]
}

proc run_name {run} {
    return [split [file tail $run] _]
}

switch $kind {
    flat_timing {
        foreach run $runs {
            lassign [run_name $run] mode corner
            set path $run/flat.txt
            set values [lindex [read_results $path] 0]
            foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
                figure flat_${name}_${mode}_$corner [value $values $name $path]
            }
            foreach side {setup hold} {
                set wns [value $values ${side}_wns_ps $path]
                if {$wns < 0} {
                    miss flat_timing_$side "$wns ps at $corner $mode, TNS [value $values ${side}_tns_ps $path] ps"
                }
            }
            set unannotated [value $values unannotated_drivers $path]
            if {$unannotated != 0} {
                miss flat_timing_parasitics "$unannotated drivers without parasitics at $corner $mode"
            }
        }
    }
    model_flat {
        foreach run $runs {
            lassign [run_name $run] mode corner
            set model [lindex [read_results $run/model.txt] 1]
            set flat [lindex [read_results $run/flat.txt] 1]
            if {[dict size $model] == 0 || [dict size $model] != [dict size $flat]} {
                puts "ERROR: $run: [dict size $model] tile pins in the model view, [dict size $flat] in the flat view"
                exit 1
            }
            set compared 0
            set over 0
            set unmatched 0
            set port_paths 0
            set worst 0.0
            set worst_pin ""
            array unset differences
            set differences(setup) {}
            set differences(hold) {}
            dict for {pin sides} $model {
                if {![dict exists $flat $pin]} {
                    puts "ERROR: $run: $pin is missing in the flat view"
                    exit 1
                }
                foreach model_side $sides flat_side [dict get $flat $pin] side {setup hold} {
                    set model_slack [lindex $model_side 0]
                    set flat_slack [lindex $flat_side 0]
                    if {$model_slack eq "untimed" && $flat_slack eq "untimed"} {
                        continue
                    }
                    if {"port" in [concat $model_side $flat_side]} {
                        incr port_paths
                        continue
                    }
                    if {$model_slack eq "untimed" || $flat_slack eq "untimed"} {
                        incr unmatched
                        continue
                    }
                    incr compared
                    set difference [expr {abs($model_slack - $flat_slack)}]
                    lappend differences($side) [list $difference $pin $model_slack $flat_slack]
                    if {$difference > $model_tolerance} {
                        incr over
                    }
                    if {$difference > $worst} {
                        set worst $difference
                        set worst_pin "$pin $side (model $model_slack, flat $flat_slack)"
                    }
                }
            }
            if {$compared == 0} {
                puts "ERROR: $run: no path across a tile boundary was compared"
                exit 1
            }
            figure model_flat_compared_${mode}_$corner $compared
            figure model_flat_worst_ps_${mode}_$corner [format %.1f $worst]
            figure model_flat_over_${mode}_$corner $over
            figure model_flat_unmatched_${mode}_$corner $unmatched
            figure model_flat_port_paths_${mode}_$corner $port_paths
            puts "$mode $corner: worst difference [format %.1f $worst] ps at $worst_pin"
            # The three pins of each side with the largest difference.
            foreach side {setup hold} {
                figure model_flat_worst_${side}_ps_${mode}_$corner \
                    [format %.1f [lindex [lsort -real -decreasing -index 0 $differences($side)] 0 0]]
                foreach entry [lrange [lsort -real -decreasing -index 0 $differences($side)] 0 2] {
                    lassign $entry difference pin model_slack flat_slack
                    puts [format "  %-5s %5.1f ps  %-28s model %8.1f  flat %8.1f" $side $difference $pin $model_slack $flat_slack]
                }
            }
            if {$over > 0 || $unmatched > 0} {
                miss model_flat "[format %.1f $worst] ps at $corner $mode, $over of $compared slacks over 10 ps, $unmatched timed in one view only"
            }
        }
    }
    clock_tree {
        foreach run $runs {
            lassign [run_name $run] mode corner
            set path $run/clocks.txt
            set values [lindex [read_results $path] 0]
            foreach clock {clk ring_clk} {
                set latency [value $values ${clock}_root_to_flop_ps $path]
                set skew [value $values ${clock}_skew_ps $path]
                figure ${clock}_root_to_flop_ps_$corner $latency
                figure ${clock}_skew_ps_$corner $skew
                if {$latency > $block_latency_limit} {
                    miss clock_latency "$clock $latency ps root to flop at $corner"
                }
                if {$skew > $block_skew_limit} {
                    miss clock_skew "$clock $skew ps over all registers at $corner"
                }
            }
            set tiles 0
            foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
                set insertion [value $values ${tile}_insertion_ps $path]
                set skew [value $values ${tile}_skew_ps $path]
                figure ${tile}_insertion_ps_$corner $insertion
                figure ${tile}_skew_ps_$corner $skew
                if {$insertion > $tile_insertion_limit} {
                    miss tile_clock_insertion "$tile $insertion ps at $corner"
                }
                if {$skew > $tile_skew_limit} {
                    miss tile_clock_skew "$tile $skew ps at $corner"
                }
            }
            set unannotated [value $values unannotated_drivers $path]
            if {$unannotated != 0} {
                miss clock_tree_parasitics "$unannotated drivers without parasitics at $corner"
            }
        }
    }
    default {
        puts "ERROR: unknown kind $kind"
        exit 1
    }
}

file mkdir [file dirname $figures_path]
set channel [open $figures_path w]
puts $channel [join $figures \n]
close $channel

foreach line $misses {
    puts "MISS $line"
}
if {[llength $misses] > 0} {
    puts "[string toupper $kind] FAIL: [llength $misses] misses, figures in $figures_path"
    exit 1
}
puts "[string toupper $kind] PASS: figures in $figures_path"
