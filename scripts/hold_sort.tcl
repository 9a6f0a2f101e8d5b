source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
open_stage $::env(SORT_STAGE) both
read_spef $::env(SORT_SPEF)
set block [ord::get_db_block]
set out_dir $::env(SORT_OUT)

# PASS-THROUGH CELLS
# Hold, port and repair buffers and delay cells are followed to the pin that
# they pad; any other cell ends the trace.
proc passes {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|HB)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[passes $inst]} {
                set next [output_net $inst]
                if {$next != "NULL"} {
                    lappend nets $next
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

proc driver {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source == "NULL"} {
            return "-"
        }
        set inst [$source getInst]
        if {![passes $inst]} {
            return "[$inst getName]/[[$source getMTerm] getName]"
        }
        set net [input_net $inst]
        if {$net == "NULL"} {
            return "-"
        }
    }
}

# HOLD BUFFERS
set buffers [open $out_dir/buffers.txt w]
set endpoints [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set net [output_net $inst]
    set ends [lsort -unique [sinks $net]]
    puts $buffers [list [$inst getName] [[$inst getMaster] getName] [driver [input_net $inst]] $ends]
    foreach end $ends {
        dict set endpoints $end 1
    }
}
close $buffers

# PATHS
# The worst hold path of each mode through every hold buffer, with its clock
# paths.
set path_file $out_dir/paths.txt
file delete $path_file
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    set paths [open $path_file a]
    puts $paths "BUFFER $name"
    close $paths
    report_checks -path_delay min -through [get_pins $name/Y] -format full_clock_expanded -digits 2 -no_line_splits >> $path_file
}
puts "SORT [dict size $endpoints] padded pins"
