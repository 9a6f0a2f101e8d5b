source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl
set ::clock_tree_built 1

read_corner_libraries
read_db $::env(ECO_START)
read_mode_constraints
define_mode_scenes {slow fast}
source $platform_dir/setRC.tcl
set_flow_dont_use
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

source $::env(ECO_PATCH)
set report [open $results/eco_changes.txt w]

# START STATE
# Every cell of the released layout keeps its master and place, unless the
# repair below lists it.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set start_states [cell_states]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_start.spef
read_spef $results/eco_start.spef
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO %s start: setup %.1f ps, hold %.1f ps" $design $start_setup $start_hold]

# REGISTERS BY RTL NAME
# The layout names a register as synthesis did: its RTL name with escaped
# brackets and a suffix for its kind.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
        dict set registers [string map {\\[ [ \\] ]} $name] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the released layout"
    }
    return [dict get $::registers $name]
}

proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# PORT MAP
# Each port of a patch module is joined to the released object that carries
# its signal. A register input stands twice: the module takes its present
# net as an input and drives the register's pin from its output.
set port_map {
    u_merge.u_quality_filter {
        reset        {tree merge_rst_n u_merge.arrival_valid}
        phase_n      {output u_merge.phase}
        live_n       {output u_merge.arrival_live}
        valid_next   {input u_merge.arrival_valid}
        valid_passed {input u_merge.arrival_valid}
        quality      {pin u_tile7 tout_data 99}
    }
    u_ring_node.u_quality_register {
        reset         {tree node_rst_n u_ring_node.word_valid}
        word_valid_n  {output u_ring_node.word_valid}
        word_n        {output u_ring_node.word}
        status_next   {input u_ring_node.ring_out_data[45]}
        status_answer {input u_ring_node.ring_out_data[45]}
        data_next     {input u_ring_node.ring_out_data}
        data_answer   {input u_ring_node.ring_out_data}
    }
}

proc port_object {instance port} {
    regexp {^([^\[]+)(\[(\d+)\])?$} $port -> base - bit
    set entry [dict get [dict get $::port_map $instance] $base]
    lassign $entry kind object pin offset
    if {$kind eq "pin"} {
        return [list pin [$::block findInst $object] [format {%s[%d]} $pin [expr {$bit + $offset}]]]
    }
    if {$kind eq "tree"} {
        return [list tree [register $object] [register $pin]]
    }
    if {$bit ne "" && ![string match {*\]} $object]} {
        set object "$object\[$bit\]"
    }
    return [list $kind [register $object]]
}

# A reset register drives a tree of repeaters. The net of its tree with the
# register's own polarity whose driver stands nearest a given register serves
# the patch, so that the register's own output keeps its load.
proc tree_net {flop near} {
    lassign [inst_center $near] x y
    set best [[output_pin $flop] getNet]
    lassign [inst_center $flop] bx by
    set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
    set queue [list [list $best 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} {
                continue
            }
            set output [[$inst getFirstOutput] getNet]
            set flips [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 : 0}]
            set parity [expr {$inverted ^ $flips}]
            lappend queue [list $output $parity]
            if {$parity == 0} {
                lassign [inst_center $inst] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance < $best_distance} {
                    set best $output
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc output_pin {flop} {
    foreach name {QN Q} {
        set iterm [$flop findITerm $name]
        if {$iterm != "NULL"} {
            return $iterm
        }
    }
    error "[$flop getName] has no output pin"
}

global_route -start_incremental

# NETS AT THE BORDERS
# Inputs first, so that a register input's present net is taken before the
# register's pin moves to the module's output.
set border_nets [dict create]
set joined_nets [dict create]
set moved_inputs {}
set touched_nets [dict create]
foreach instance $eco_instances {
    foreach connection [dict get $eco_ports $instance] {
        lassign $connection port direction top_net
        if {$port eq "clk"} {
            continue
        }
        set base [regsub {\[\d+\]$} $port ""]
        if {![dict exists [dict get $port_map $instance] $base]} {
            continue
        }
        set object [port_object $instance $port]
        if {$direction eq "input"} {
            switch [lindex $object 0] {
                output {
                    set net [[output_pin [lindex $object 1]] getNet]
                }
                tree {
                    set net [tree_net [lindex $object 1] [lindex $object 2]]
                }
                input {
                    set net [[[lindex $object 1] findITerm D] getNet]
                }
                pin {
                    set iterm [[lindex $object 1] findITerm [lindex $object 2]]
                    if {$iterm == "NULL"} {
                        set iterm [[lindex $object 1] findITerm [layout_name [lindex $object 2]]]
                    }
                    set net [$iterm getNet]
                }
            }
            if {$net == "NULL"} {
                error "$instance/$port has no released net"
            }
            dict set border_nets "$instance $port" $net
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach instance $eco_instances {
    foreach connection [dict get $eco_ports $instance] {
        lassign $connection port direction top_net
        if {$port eq "clk" || $direction ne "output"} {
            continue
        }
        set net [odb::dbNet_create $block [layout_name "$instance.$port"]]
        dict set border_nets "$instance $port" $net
        dict set touched_nets [$net getName] $net
        set base [regsub {\[\d+\]$} $port ""]
        if {[dict exists [dict get $port_map $instance] $base]} {
            set flop [lindex [port_object $instance $port] 1]
            set pin [$flop findITerm D]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $net
            lappend moved_inputs [list [$flop getName] [$old getName] [$net getName]]
        } else {
            dict set joined_nets $top_net $net
        }
    }
}
foreach instance $eco_instances {
    foreach connection [dict get $eco_ports $instance] {
        lassign $connection port direction top_net
        if {$port ne "clk" && $direction eq "input" && ![dict exists $border_nets "$instance $port"]} {
            if {![dict exists $joined_nets $top_net]} {
                error "$instance/$port joins no released object and no patch output"
            }
            dict set border_nets "$instance $port" [dict get $joined_nets $top_net]
        }
    }
}

# CELLS
# Flops take their scan twin at once. Their clock pins stay open until the
# flops are placed and their leaves are chosen.
set new_cells {}
set new_flops {}
foreach instance $eco_instances {
    set ports [dict create]
    foreach entry [dict get $eco_module_ports $instance] {
        dict set ports [lindex $entry 0] 1
    }
    foreach cell [dict get $eco_cells $instance] {
        lassign $cell name master_name pins
        set twin [scan_twin $master_name]
        if {$twin ne ""} {
            set master_name [lindex $twin 0]
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master == "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master [layout_name "$instance.$name"]]
        lappend new_cells $inst
        if {$twin ne ""} {
            lappend new_flops $inst
        }
        foreach {pin net_name} $pins {
            if {$net_name eq "clk"} {
                continue
            }
            if {[dict exists $ports $net_name]} {
                set net [dict get $border_nets "$instance $net_name"]
            } else {
                set full [layout_name "$instance.$net_name"]
                set net [$block findNet $full]
                if {$net == "NULL"} {
                    set net [odb::dbNet_create $block $full]
                }
            }
            dict set touched_nets [$net getName] $net
            set iterm [$inst findITerm $pin]
            if {$iterm == "NULL"} {
                error "$master_name has no pin $pin"
            }
            $iterm connect $net
        }
    }
}
global_connect
set new_names [lmap inst $new_cells {$inst getName}]
puts "ECO $design: [llength $new_cells] cells, [llength $new_flops] of them flops, [llength $moved_inputs] register inputs moved"

# PLACES
# A cell starts at the mean place of the placed cells on its nets, in rounds
# until every cell has one. The nets between the two modules cross the die
# and pull no cell.
set crossing_nets [dict create]
dict for {top_net net} $joined_nets {
    dict set crossing_nets [$net getName] 1
}
set unplaced $new_cells
set round 0
while {[llength $unplaced] > 0 && $round < 20} {
    set left {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $crossing_nets [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced] && ![[$neighbour getMaster] isBlock]} {
                    lassign [inst_center $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[[$iterm getMTerm] getName] ne "SI"} {
                foreach bterm [$net getBTerms] {
                    lassign [bterm_center $bterm] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[[$neighbour getMaster] isBlock]} {
                    set box [$other getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend left $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $unplaced]} {
        error "[llength $left] patch cells touch no placed cell"
    }
    set unplaced $left
    incr round
}

# ROOM FOR THE PATCH
# The released logic beside node 0 is too dense to take new cells and wires
# without the router moving released wires. Each module's cells therefore go
# to the freest ground near their start, counted in fill cells per 10 um
# square, less a price for each square of distance, and are spread over it.
set square [dbu 10.0]
set free [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict incr free "[expr {$x / $square}] [expr {$y / $square}]"
    }
}
set distance_price 300
foreach instance $eco_instances {
    set members {}
    set xs 0
    set ys 0
    foreach inst $new_cells {
        if {[string first "$instance." [$inst getName]] == 0} {
            lappend members $inst
            lassign [$inst getLocation] x y
            incr xs $x
            incr ys $y
        }
    }
    set column [expr {$xs / [llength $members] / $square}]
    set row [expr {$ys / [llength $members] / $square}]
    set best ""
    set best_score 0
    for {set dx -6} {$dx <= 6} {incr dx} {
        for {set dy -6} {$dy <= 6} {incr dy} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $free $key]} {
                continue
            }
            set score [expr {[dict get $free $key] - $distance_price * (abs($dx) + abs($dy))}]
            if {$best eq "" || $score > $best_score} {
                set best $key
                set best_score $score
            }
        }
    }
    lassign $best best_column best_row
    set step [dbu 1.0]
    set index 0
    foreach inst $members {
        set x [expr {$best_column * $square + $step / 2 + ($index % 10) * $step}]
        set y [expr {$best_row * $square + $step / 2 + ($index / 10 % 10) * $step}]
        $inst setLocation $x $y
        incr index
    }
    puts [format "ECO %s: %s placed at %.0f, %.0f um, %d squares from its start" $design $instance \
        [microns [expr {$best_column * $square}]] [microns [expr {$best_row * $square}]] \
        [expr {abs($best_column - $column) + abs($best_row - $row)}]]
}

# DIE CROSSINGS
# The nets between the two modules run from the west edge to the east end
# of the tile row. Each gets a chain of strong repeaters, evenly spaced on
# the line between its driver and its far loads, so that repair has no
# long unbuffered wire left to mend with small cells.
set crossing_buffer   BUFx12f_ASAP7_75t_L
set crossing_pitch    120.0      ;# um between repeaters
set crossing_repeaters {}

# The centre of the nearest 10 um square with room, since the line between
# the ends crosses the tiles and memories.
proc free_point {x y} {
    set column [expr {$x / $::square}]
    set row [expr {$y / $::square}]
    for {set reach 0} {$reach <= 12} {incr reach} {
        set best ""
        set best_count 0
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                if {max(abs($dx), abs($dy)) != $reach} {
                    continue
                }
                set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {[dict exists $::free $key] && [dict get $::free $key] > 1000 && [dict get $::free $key] > $best_count} {
                    set best $key
                    set best_count [dict get $::free $key]
                }
            }
        }
        if {$best ne ""} {
            lassign $best column row
            return [list [expr {$column * $::square + $::square / 2}] [expr {$row * $::square + $::square / 2}]]
        }
    }
    error "no room for a repeater near [microns $x], [microns $y] um"
}

dict for {top_net net} $joined_nets {
    set driver [$net getFirstOutput]
    lassign [inst_center [$driver getInst]] x0 y0
    set driver_module [lindex [split [[$driver getInst] getName] .] 0]
    set far {}
    set xs 0
    set ys 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[lindex [split [$inst getName] .] 0] ne $driver_module} {
            lappend far [$inst getName]/[[$iterm getMTerm] getName]
            lassign [inst_center $inst] x y
            incr xs $x
            incr ys $y
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set x1 [expr {$xs / [llength $far]}]
    set y1 [expr {$ys / [llength $far]}]
    set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set count [expr {int($length / $crossing_pitch)}]
    set loads [get_pins $far]
    for {set index $count} {$index >= 1} {incr index -1} {
        set share [expr {double($index) / ($count + 1)}]
        lassign [free_point [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]] x y
        set x [microns $x]
        set y [microns $y]
        set repeater [insert_buffer -buffer_cell $crossing_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name eco_crossing -net_name eco_crossing]
        set inst [$block findInst [get_full_name $repeater]]
        lappend crossing_repeaters $inst
        lappend new_cells $inst
        lappend new_names [$inst getName]
        foreach iterm [$inst getITerms] {
            set repeater_net [$iterm getNet]
            if {$repeater_net != "NULL" && [$repeater_net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$repeater_net getName] $repeater_net
            }
        }
        set loads [get_pins [get_full_name $repeater]/A]
    }
}
puts "ECO $design: [llength $crossing_repeaters] repeaters on [dict size $joined_nets] die crossings"

# LEGALIZATION
# Fill around the new cells is taken out and every released cell is locked,
# so that only the patch moves. Fill cells are binned by place first.
set bin [dbu 3.0]
set fillers_removed {}
proc clear_fill {insts} {
    set block [ord::get_db_block]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lassign [$inst getLocation] x y
            dict lappend bins "[expr {$x / $::bin}] [expr {$y / $::bin}]" $inst
        }
    }
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $::bin}]
        set row [expr {$y / $::bin}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {[dict exists $bins $key]} {
                    foreach filler [dict get $bins $key] {
                        lappend ::fillers_removed [list [$filler getName] [[$filler getMaster] getName] {*}[$filler getLocation] [$filler getOrient]]
                        odb::dbInst_destroy $filler
                    }
                    dict unset bins $key
                }
            }
        }
    }
}
clear_fill $new_cells
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# The patch lands beside busy released logic, so its cells keep two sites
# free on each side, which leaves the router tracks without moving the
# released wires.
set_placement_padding -instances $new_names -left 2 -right 2
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO $design: [llength $fillers_removed] fill cells taken out around the patch"

# SCAN AND CLOCK
# Each new flop enters the chain in front of the successor of the nearest
# released compute flop on an ungated leaf, takes that flop's leaf and scan
# enable, and so joins the chain that passes there.
proc clock_gated {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net != "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return 1
        }
        if {![is_repeater $inst]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Chain of a flop: the scan output port at the end of its walk.
proc chain_end {flop} {
    set seen 0
    while {$seen < 2000} {
        set nets [list [[output_pin $flop] getNet]]
        set next NULL
        while {[llength $nets] > 0 && $next == "NULL"} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                    set next $inst
                    break
                }
                if {[is_repeater $inst]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                }
            }
        }
        if {$next == "NULL"} {
            error "the chain after [$flop getName] reaches no scan output"
        }
        set flop $next
        incr seen
    }
    error "the chain after [$flop getName] does not end"
}

set partners {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [$inst getName] in $new_names || [scan_edge $inst] ne "H"} {
        continue
    }
    if {[clock_source $inst] ne "clk" || [clock_gated $inst]} {
        continue
    }
    if {[next_scan_flop [[output_pin $inst] getNet]] == "NULL"} {
        continue
    }
    lappend partners $inst
}

set chain_lengths {}
set channel [open $::env(ECO_CHAINS_IN)]
while {[gets $channel line] >= 0} {
    lassign $line chain length
    lappend chain_lengths $length
}
close $channel

# A leaf takes a few new sinks at most, so that its slew and skew stay.
set leaf_sinks_max 4
set leaf_sinks [dict create]
set stitched {}
foreach flop $new_flops {
    lassign [inst_center $flop] x y
    set best NULL
    set best_distance 0
    foreach partner $partners {
        set partner_leaf [[[$partner findITerm CLK] getNet] getName]
        if {[dict exists $leaf_sinks $partner_leaf] && [dict get $leaf_sinks $partner_leaf] >= $leaf_sinks_max} {
            continue
        }
        lassign [inst_center $partner] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best == "NULL" || $distance < $best_distance} {
            set best $partner
            set best_distance $distance
        }
    }
    set successor [next_scan_flop [[output_pin $best] getNet]]
    set link [[$successor findITerm SI] getNet]
    [$successor findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$successor findITerm SI] connect [[output_pin $flop] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    dict incr leaf_sinks [$leaf getName]
    foreach net [list $link $leaf [[$best findITerm SE] getNet]] {
        dict set touched_nets [$net getName] $net
    }
    set end [chain_end $flop]
    regexp {\[(\d+)\]} $end -> chain
    lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
    lappend stitched [list [$flop getName] [$best getName] [$successor getName] [$leaf getName] $chain]
    lappend partners $flop
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
if {$longest > $scan_chain_limit} {
    error "a chain of $longest flops is over the $scan_chain_limit limit"
}
write_chain_report $results/scan_chains.txt $chain_lengths

# ROUTES OF THE PATCH
# The router moves sound wires to make way for the nets that it routes, and
# neither dont_touch nor the order of nets holds them. So every other net's
# wire is copied first, and where the router changed it the copy goes back.
# A listed net that then breaks a rule beside a restored wire loses its wire
# and is routed again, for a few rounds at most.
proc wire_signature {wire} {
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return $words
}

# Each violation of a report as the list of its sources (net:NAME, inst:NAME).
proc violations {report_file} {
    set found {}
    if {![file exists $report_file]} {
        return $found
    }
    set channel [open $report_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            lappend found [string trim $sources]
        }
    }
    close $channel
    return $found
}

proc violation_count {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set channel [open $report_file]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
    return $count
}

# A detached copy lives only as long as the empty net that it was made on.
proc copy_wire {wire} {
    set block [ord::get_db_block]
    set holder [odb::dbNet_create $block "eco_wire_copy_[incr ::wire_copies]"]
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    $copy detach
    return [list $holder $copy]
}
set wire_copies 0
set displaced_nets [dict create]

# Wires that must stay are held as special wires, which the router does not
# move, and become plain wires again from their copies afterwards.
proc hold_wires {nets} {
    set held {}
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire == "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via == "NULL"} {
                    set via [$shape getVia]
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held [list $net $swire]
    }
    odb::delete_dbWireShapeItr $itr
    odb::delete_dbShape $shape
    return $held
}

proc route_touched {touched report_file} {
    set block [ord::get_db_block]
    set saved [dict create]
    set holders {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || $wire == "NULL" || [$net isSpecial]} {
            continue
        }
        lassign [copy_wire $wire] holder copy
        lappend holders $holder
        dict set saved [$net getName] [list $net [wire_signature $wire] $copy]
    }
    set to_route $touched
    set count 1
    set last_found {}
    set kept [dict create]
    set restored_total 0
    for {set round 1} {$round <= 8} {incr round} {
        set held [hold_wires [lmap name [dict keys $kept] {lindex [dict get $saved $name] 0}]]
        dict for {name net} $to_route {
            set wire [$net getWire]
            if {$wire != "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        set shut {}
        if {[catch {detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
                -output_drc $report_file -verbose 1} message]} {
            # Held wires can shut a new cell's pin in (DRT-0073). Every held
            # wire over a new cell is then let go.
            if {$message ne "DRT-0073"} {
                error $message
            }
            foreach inst [$block getInsts] {
                if {![dict exists $::start_states [$inst getName]]} {
                    lappend shut [$inst getBBox]
                }
            }
            puts "ECO ROUTE round $round: a new cell's pin was shut in by held wires"
        }
        set let_go 0
        foreach entry $held {
            lassign $entry net swire
            foreach cell $shut {
                set over 0
                foreach box [$swire getWires] {
                    if {[$box xMin] <= [$cell xMax] && [$box xMax] >= [$cell xMin] && [$box yMin] <= [$cell yMax] && [$box yMax] >= [$cell yMin]} {
                        set over 1
                        break
                    }
                }
                if {$over} {
                    dict set to_route [$net getName] $net
                    incr let_go
                    break
                }
            }
            odb::dbSWire_destroy $swire
            $net clearSpecial
        }
        if {$shut ne "" && $let_go == 0} {
            error "a pin is shut in, and no held wire lies over a new cell"
        }
        if {$shut ne ""} {
            dict for {name net} $to_route {
                if {[dict exists $saved $name]} {
                    dict set touched $name $net
                    dict set ::displaced_nets $name $net
                    dict unset kept $name
                    dict unset saved $name
                }
            }
        }
        set restored 0
        dict for {name entry} $saved {
            lassign $entry net signature copy
            set wire [$net getWire]
            if {$wire != "NULL" && [wire_signature $wire] eq $signature} {
                continue
            }
            if {$wire != "NULL"} {
                odb::dbWire_destroy $wire
            }
            $copy attach $net
            lassign [copy_wire [$net getWire]] holder again
            lappend holders $holder
            dict set saved $name [list $net $signature $again]
            if {![dict exists $kept $name]} {
                dict set kept $name 1
                incr restored
            }
        }
        incr restored_total $restored
        if {$shut ne ""} {
            set count 1
            global_route -start_incremental
            continue
        }
        detailed_route -check_only -output_drc $report_file
        set count [violation_count $report_file]
        puts "ECO ROUTE round $round: [dict size $kept] wires held, $restored new, $count violations"
        if {$count == 0} {
            break
        }
        # A listed net in a violation is routed again. A violation between
        # released wires alone, with a new cell, or one that a round of
        # routing did not mend, means that a new cell or pin stands on a
        # released wire: that net is let go, routed again and listed as
        # displaced.
        set to_route [dict create]
        set found [violations $report_file]
        foreach sources $found {
            if {$sources in $last_found} {
                append sources " inst:unmended"
            }
            set listed 0
            set released {}
            foreach source $sources {
                if {![regexp {^net:(.*)$} $source -> name]} {
                    continue
                }
                if {[dict exists $touched $name]} {
                    dict set to_route $name [dict get $touched $name]
                    set listed 1
                } elseif {[dict exists $saved $name]} {
                    lappend released $name
                }
            }
            if {!$listed || [string match {*inst:*} $sources]} {
                foreach name $released {
                    set net [lindex [dict get $saved $name] 0]
                    dict set to_route $name $net
                    dict set touched $name $net
                    dict set ::displaced_nets $name $net
                    dict unset kept $name
                    dict unset saved $name
                }
            }
        }
        if {[dict size $to_route] == 0} {
            error "$count violations name no net that can be routed again"
        }
        set last_found $found
        global_route -start_incremental
    }
    if {$count > 0} {
        error "$count routing violations left after eight rounds"
    }
    dict for {name entry} $saved {
        odb::dbWire_destroy [lindex $entry 2]
    }
    foreach holder $holders {
        odb::dbNet_destroy $holder
    }
    puts "ECO ROUTE [dict size $kept] wires of other nets held in place"
}

route_touched $touched_nets $results/eco_patch_drc.rpt
dict for {name net} $displaced_nets {
    dict set touched_nets $name $net
}

# REPAIR
# Slew, load and timing are repaired on extracted wires. Only the patch's
# paths miss, since the released layout meets every limit; every cell that
# the repair adds or changes is listed below.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_patch.spef
read_spef $results/eco_patch.spef
puts [format "ECO %s patch routed: setup %.1f ps, hold %.1f ps" $design \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $results/eco_patch_paths.rpt
report_checks -path_delay min -group_path_count 3 >> $results/eco_patch_paths.rpt
set patch_states [cell_states]
set patch_setup_margin 30.0     ;# ps, on the die crossings between node 0 and the merge unit
global_route -start_incremental
# Released cells are dont_touch during the repair, so that none is resized
# or moved. The repair works on the patch's cells and new buffers alone.
set untouchable {}
foreach inst [$block getInsts] {
    if {[dict exists $start_states [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouchable $inst
    }
}
repair_design
repair_timing -setup -setup_margin $patch_setup_margin -skip_cell_moves
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
set_dont_use [get_lib_cells $hold_delay_cells]
repair_design
foreach inst $untouchable {
    $inst setDoNotTouch 0
}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $patch_states $name]
            || [dict get $patch_states $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moving $inst
    }
}
clear_fill $moving
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $patch_states [$inst getName]]
            && [dict get $patch_states [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set repaired [dict create]
set repair_cells {}
set resized {}
dict for {name state} [cell_states] {
    if {[dict exists $patch_states $name] && [dict get $patch_states $name] eq $state} {
        continue
    }
    if {![dict exists $patch_states $name]} {
        lappend repair_cells $name
    } elseif {[lindex [dict get $patch_states $name] 0] ne [lindex $state 0]} {
        lappend resized [list $name [lindex [dict get $patch_states $name] 0] [lindex $state 0]]
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set repaired [$net getName] $net
        }
    }
}
dict for {name net} $repaired {
    dict set touched_nets $name $net
}
route_touched $repaired $results/eco_repair_drc.rpt
dict for {name net} $displaced_nets {
    dict set touched_nets $name $net
}

# FILL
# Every fill cell that was taken out and is not covered by a new cell goes
# back under its own name, and the gaps left are filled anew.
set cover_bins [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_states $name]
            && [dict get $start_states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
            dict lappend cover_bins "$column $row" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set fillers_restored 0
foreach entry $fillers_removed {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach key [list "[expr {$x / $bin}] [expr {$y / $bin}]" "[expr {$x1 / $bin}] [expr {$y / $bin}]"] {
        if {![dict exists $cover_bins $key]} {
            continue
        }
        foreach box [dict get $cover_bins $key] {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        set filler [odb::dbInst_create $block $master $name]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        incr fillers_restored
    }
}
puts "ECO $design: $fillers_restored of [llength $fillers_removed] fill cells back in place"
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement -verbose
set faults [check_wiring]
puts "WIRING $design: $faults faults by metal alone"
detailed_route -check_only -output_drc $results/final_drc.rpt

# CHANGE LIST
# The frozen check and the goals read the patch's cells, the repair's cells
# and the nets that were routed again from this list.
set final_states [cell_states]
set added {}
set removed {}
set moved {}
set released_resized {}
dict for {name state} $start_states {
    if {![dict exists $final_states $name]} {
        lappend removed $name
    } elseif {[lrange [dict get $final_states $name] 1 end] ne [lrange $state 1 end]} {
        lappend moved [list $name $state [dict get $final_states $name]]
    } elseif {[dict get $final_states $name] ne $state} {
        lappend released_resized [list $name [lindex $state 0] [lindex [dict get $final_states $name] 0]]
    }
}
dict for {name state} $final_states {
    if {![dict exists $start_states $name]} {
        lappend added $name
    }
}
set fill_added 0
set fill_removed 0
foreach name $added {
    if {[[[$block findInst $name] getMaster] getType] eq "CORE_SPACER"} {
        incr fill_added
    }
}
set removed_names [dict create]
foreach entry $fillers_removed {
    dict set removed_names [lindex $entry 0] 1
}
foreach name $removed {
    if {[dict exists $removed_names $name]} {
        incr fill_removed
    }
}
set crossing_names [lmap inst $crossing_repeaters {$inst getName}]
puts $report "patch_cells [expr {[llength $new_cells] - [llength $crossing_repeaters]}]"
puts $report "crossing_repeaters [llength $crossing_repeaters]"
puts $report "patch_flops [llength $new_flops]"
puts $report "repair_cells [llength $repair_cells]"
puts $report "resized_cells [llength $resized]"
puts $report "touched_nets [dict size $touched_nets]"
puts $report "displaced_nets [dict size $displaced_nets]"
puts $report "fill_removed $fill_removed"
puts $report "fill_added $fill_added"
puts $report "other_removed [expr {[llength $removed] - $fill_removed}]"
puts $report "released_moved [llength $moved]"
puts $report "released_resized [llength $released_resized]"
foreach name $new_names {
    if {$name in $crossing_names} {
        puts $report "crossing $name"
    } else {
        puts $report "patch $name"
    }
}
foreach name $repair_cells {
    puts $report "repair $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $resized {
    puts $report "resized [join $entry]"
}
foreach entry $moved {
    puts $report "moved [lindex $entry 0]"
}
# A released cell takes another size or threshold flavour only where it
# drives or feeds a patch path that missed setup or hold.
foreach entry $released_resized {
    puts $report "released_resized [join $entry]"
}
foreach entry $moved_inputs {
    puts $report "input [join $entry]"
}
foreach entry $stitched {
    puts $report "stitch [join $entry]"
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $report "net $name"
}
foreach name [lsort [dict keys $displaced_nets]] {
    puts $report "displaced $name"
}
close $report

save_stage final

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_final.spef
read_spef $results/eco_final.spef
report_clock_skew
puts [format "CLOCK %s largest clock slew %.1f ps" $design [clock_slew]]
report_stage_figures final
puts [format "ECO %s: %d patch cells, %d crossing repeaters, %d repair cells, %d resized, %d nets routed again, %d released cells changed" $design \
    [expr {[llength $new_cells] - [llength $crossing_repeaters]}] [llength $crossing_repeaters] [llength $repair_cells] \
    [llength $resized] [dict size $touched_nets] [expr {[llength $moved] + [llength $released_resized]}]]
