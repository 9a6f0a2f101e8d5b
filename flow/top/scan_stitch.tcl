source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/query.tcl
source $flow_dir/common/spares.tcl
open_stage 4_global_place
set block [ord::get_db_block]
set tiles [tiles_in_order]

# TILE LINKS
# Chain c enters tile 0 from scan_in[c] and passes from each tile's
# scan_out[c] to the next tile's scan_in[c], straight across the channel.
set heads {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [port_net [format $scan_in_pattern $chain]]
    set index 0
    foreach tile $tiles {
        set scan_input [$tile findITerm [format $scan_in_pattern $chain]]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $tile [format $scan_out_pattern $chain] scan_chain${chain}_tile$index]
        incr index
    }
    lappend heads $net
}

# REGISTERS BY CLOCK
# The compute-domain registers close the 96 chains, the ring_clk registers
# form a chain of their own. No synchronizer first stage ends a chain.
set compute_flops {}
set ring_flops {}
set sync_stages {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    switch [clock_source $inst] {
        clk {
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                error "[$inst getName] is a falling-edge register on clk, which the compute chains do not order by edge"
            }
            lappend compute_flops $inst
        }
        ring_clk {
            lappend ring_flops $inst
        }
        default {
            error "[$inst getName] is clocked from neither clk nor ring_clk"
        }
    }
    if {[is_sync_first_stage $inst $asynchronous_inputs]} {
        lappend sync_stages $inst
    }
}

# SEGMENT LENGTHS
# The top's registers go to the chains with the shortest tile part first,
# so that all chains end up within one flop of each other.
set tile_lengths [lrepeat $scan_chain_count 0]
set report [open $::env(TILE_CHAINS)]
while {[gets $report line] >= 0} {
    lassign $line chain length
    lset tile_lengths $chain $length
}
close $report
set totals [lmap length $tile_lengths {expr {[llength $tiles] * $length}}]
set segment_sizes [lrepeat $scan_chain_count 0]
foreach flop $compute_flops {
    set shortest 0
    for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
        if {[lindex $totals $chain] < [lindex $totals $shortest]} {
            set shortest $chain
        }
    }
    lset totals $shortest [expr {[lindex $totals $shortest] + 1}]
    lset segment_sizes $shortest [expr {[lindex $segment_sizes $shortest] + 1}]
}

# COMPUTE SEGMENTS
# Each segment runs as one lane from tile 7's east edge to the west edge.
# Lanes are matched to the chains in the order of tile 7's scan_out pins.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set box [[[lindex $tiles end] findITerm [format $scan_out_pattern $chain]] getBBox]
    lappend chains [list [$box yMin] $chain]
}
set chains [lsort -integer -index 0 $chains]
set sizes [lmap entry $chains {lindex $segment_sizes [lindex $entry 1]}]
set lanes [lanes_by_location $compute_flops $sizes decreasing $scan_slice_flops]

# Spare flops stay off the chain ends, where the port nets get buffers.
set scan_outputs {}
set link 0.0
set end_avoided [concat $sync_stages [spare_flops]]
foreach entry $chains lane $lanes {
    set chain [lindex $entry 1]
    set segment [keep_ends_off $lane $end_avoided]
    set tail [format $scan_out_pattern $chain]
    set head_box [[[lindex $tiles end] findITerm $tail] getBBox]
    set link [expr {max($link, [longest_link [$head_box xMax] [$head_box yMin] $segment {*}[bterm_center [$block findBTerm $tail]]])}]
    connect_segment [lindex $heads $chain] $segment [$block findBTerm $tail]
    lappend scan_outputs $tail
}

# RING CHAIN
# The falling-edge registers come first. A rising-edge register in front of
# a falling-edge one would hand its bit on in the same cycle, so the chain
# would lose the bit that the falling-edge register had captured.
set falling_flops {}
set rising_flops {}
foreach flop $ring_flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
        lappend falling_flops $flop
    } else {
        lappend rising_flops $flop
    }
}
set ring_in [$block findBTerm [format $scan_in_pattern $ring_chain]]
lassign [bterm_center $ring_in] x y
set ring_order [walk_from $x $y $falling_flops]
if {[llength $ring_order] > 0} {
    lassign [inst_center [lindex $ring_order end]] x y
}
set ring_order [concat $ring_order [walk_from $x $y $rising_flops]]
set ring_segment [keep_ends_off $ring_order $sync_stages]
set tail [format $scan_out_pattern $ring_chain]
connect_segment [port_net [format $scan_in_pattern $ring_chain]] $ring_segment [$block findBTerm $tail]
lappend scan_outputs $tail
lappend totals [llength $ring_segment]

set removed [remove_idle_drivers]
name_port_nets $scan_outputs

set longest [tcl::mathfunc::max {*}$totals]
puts "SCAN STITCH $design: [llength $compute_flops] compute registers in $scan_chain_count chains of [tcl::mathfunc::min {*}[lrange $totals 0 end-1]] to [tcl::mathfunc::max {*}[lrange $totals 0 end-1]] flops with the tiles, longest link in the top [format %.1f $link] um, [llength $ring_flops] ring registers in chain $ring_chain ([llength $falling_flops] on the falling edge first), [llength $sync_stages] synchronizer first stages kept off chain ends, $removed idle ties and buffers removed"
if {$longest > $scan_chain_limit} {
    error "a chain of $longest flops is over the $scan_chain_limit limit"
}
write_chain_report $results/scan_chains.txt $totals

save_stage 5_scan_stitch
