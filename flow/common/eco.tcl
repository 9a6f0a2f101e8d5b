source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
open_stage $eco_input both
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/${eco_stage}_before.spef
read_spef $results/${eco_stage}_before.spef
# At the top the ports are repaired against the flat block's mean arrival as
# well. Constraints read after the parasitics time loads wrongly until these
# are read again.
if {[llength $block_masters] > 0} {
    source $flow_dir/top/query.tcl
    source $flow_dir/top/clock.tcl
    read_repair_constraints {slow fast}
    read_spef $results/${eco_stage}_before.spef
}
puts [format "ECO %s before: setup %.1f ps, hold %.1f ps" $design \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Cells are recorded by name, master and place, so that the nets of every
# new, resized or moved cell can be routed again.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states]

# REPAIRS
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin
repair_design
buffer_bare_ports
detailed_placement
check_placement -verbose

# WIRES OF CHANGED CELLS
set touched {}
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO $design: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTES
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -output_drc $results/${eco_stage}_drc.rpt \
    -verbose 1
# HOLD RECOVERY
# Hold repair times the nets that it changes without their wires, so the
# data seems faster than it is and the padding overshoots the margin by tens
# of picoseconds. Once the new wires are extracted, every hold buffer whose
# path keeps the margin without it is taken out. The merged net is timed
# without its wire as well, which errs on the safe side.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/${eco_stage}_padded.spef
read_spef $results/${eco_stage}_padded.spef
global_route -start_incremental
set neighbours [dict create]
set recovered 0
foreach name [lsort -decreasing -dictionary [lmap inst [$block getInsts] {
    expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
    # A buffer right behind an input port stays, so that the port keeps its
    # buffer: taking out the one in front of the ring bridge's scan enables
    # left scan_en driving register pins directly.
    set input_net [[[$block findInst $name] findITerm A] getNet]
    if {$input_net != "NULL" && [llength [$input_net getBTerms]] > 0} {
        continue
    }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    if {$slack eq "" || $slack > 1e6} {
        continue
    }
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$slack - $delay < $eco_hold_margin + $recovery_guard} {
        continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                dict set neighbours [[$other getInst] getName] 1
            }
        }
    }
    remove_buffers $name
    incr recovered
}
repair_design
set rerouted [dict create]
foreach name [dict keys $neighbours] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire != "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "ECO $design: $recovered hold buffers taken out, [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -output_drc $results/${eco_stage}_drc.rpt \
    -verbose 1

set antenna_violations [check_antennas -report_file $results/${eco_stage}_antenna.rpt]
puts "ANTENNA $design: $antenna_violations violations"

save_stage $eco_stage

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$eco_stage.spef
read_spef $results/$eco_stage.spef
report_clock_skew
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures $eco_stage
