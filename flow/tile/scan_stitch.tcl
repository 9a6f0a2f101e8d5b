source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
open_stage 4_global_place
set block [ord::get_db_block]

# SEGMENTS
# Every chain runs from its west scan_in pin to its east scan_out pin, as
# one lane from west to east. Lanes are matched to the chains in the order
# of their pins.
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        if {[clock_source $inst] ne "clk"} {
            error "[$inst getName] is not clocked from clk"
        }
        lappend flops $inst
    }
}
set sizes [split_evenly [llength $flops] $scan_chain_count]
set lanes [lanes_by_location $flops $sizes increasing $scan_slice_flops]

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [bterm_center [$block findBTerm [format $scan_in_pattern $chain]]] x y
    lappend chains [list $y $chain]
}
set chains [lsort -integer -index 0 $chains]

# STITCHING
# Spare flops stay off the chain ends, where the port nets get buffers.
set spare_flops [spare_flops]
set lengths [lrepeat $scan_chain_count 0]
set link 0.0
foreach entry $chains lane $lanes {
    set chain [lindex $entry 1]
    set input [$block findBTerm [format $scan_in_pattern $chain]]
    set output [$block findBTerm [format $scan_out_pattern $chain]]
    set link [expr {max($link, [longest_link {*}[bterm_center $input] $lane {*}[bterm_center $output]])}]
    set lane [keep_ends_off $lane $spare_flops]
    connect_segment [port_net [format $scan_in_pattern $chain]] $lane $output
    lset lengths $chain [llength $lane]
}
set removed [remove_idle_drivers]
set scan_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_outputs [format $scan_out_pattern $chain]
}
name_port_nets $scan_outputs

set longest [tcl::mathfunc::max {*}$lengths]
puts "SCAN STITCH $design: [llength $flops] flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to $longest, longest link [format %.1f $link] um, $removed idle ties and buffers removed"
if {8 * $longest + $scan_top_reserve > $scan_chain_limit} {
    error "eight tiles of $longest flops and $scan_top_reserve in the top exceed $scan_chain_limit flops a chain"
}
write_chain_report $results/scan_chains.txt $lengths

save_stage 5_scan_stitch
