# MODE
# The mode files set kf_mode before they source this file, and read alone it
# gives the functional mode. The shift mode leaves scan_en free, so that its
# transitions are timed at the shift clock's period along with the chains and
# the capture paths.
if {![info exists kf_mode]} {
    set kf_mode func
}

# COMPUTE CLOCK
if {$kf_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 998
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
if {$kf_mode eq "shift"} {
    set ring_period 10000
} else {
    set ring_period 20000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty [expr {0.03 * $ring_period}] [get_clocks ring_clk]
# The ring paths meet that hold uncertainty with long chains of delay
# cells, which the layout flow's timer reads slower than sign-off does. The
# flow's repairs set ::ring_hold_guard, a share of the uncertainty, to hold
# the chains that much longer. Read without it, as sign-off reads it, the
# file gives the uncertainty alone.
if {[info exists ::ring_hold_guard]} {
    set_clock_uncertainty -hold [expr {0.03 * $ring_period * (1 + $::ring_hold_guard)}] [get_clocks ring_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# SCAN ENABLE
if {$kf_mode eq "func"} {
    # The functional mode holds scan_en low, so every flop takes its data input.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# HITS, SEEDS AND CROSSING START
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

# BLOCK REFERENCE
# The compute ports' budgets count from the register nearest the mean clock
# arrival over the registers that the timer sees. With the tile views those
# are the top's own registers; timed flat, the tiles' registers, nearly nine
# in ten of the block's, move the mean by several picoseconds, and at some
# corners earlier. The layout flow estimates that shift and sets
# ::port_reference_shift to {early late} in ps, the most negative and the
# most positive over its corners, so that the layout meets each budget
# against both means. Read without it, as sign-off reads it, the file gives
# the budgets alone.
set early_shift 0.0
set late_shift 0.0
if {[info exists ::port_reference_shift]} {
    lassign $::port_reference_shift early_shift late_shift
}
# An input's delay takes the shift, an output's its negative.
set front_inputs [get_ports {hit_* seed* bx_start}]
set_input_delay {*}$compute -max [expr {350 + $late_shift}] $front_inputs
set_input_delay {*}$compute -min [expr {0 + $early_shift}] $front_inputs

# TRACKS
set_output_delay {*}$compute -max [expr {540 - $early_shift}] [get_ports trk_*]
set_output_delay {*}$compute -min [expr {0 - $late_shift}] [get_ports trk_*]

# RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring -max $ring_budget [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# SCAN PORTS
# Chains 0 to 95 run on clk and chain 96 on ring_clk. The tester takes 40% of
# the period on either side, as on the ring ports.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 96} {incr chain} {
    lappend compute_scan_in "scan_in\[$chain\]"
    lappend compute_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$compute -max [expr {$scan_budget + $late_shift}] [get_ports $compute_scan_in]
set_input_delay {*}$compute -min [expr {0 + $early_shift}] [get_ports $compute_scan_in]
set_output_delay {*}$compute -max [expr {$scan_budget - $early_shift}] [get_ports $compute_scan_out]
set_output_delay {*}$compute -min [expr {0 - $late_shift}] [get_ports $compute_scan_out]

set_input_delay {*}$ring -max $ring_budget [get_ports {scan_in[96]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[96]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[96]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[96]}]

# scan_en is timed in the shift mode, where the tester takes 40% of the
# period and the top's tree must reach the tile pins within half of it. Its
# paths to the ring chain's flops are crossings and take the bound below.
set_input_delay {*}$compute -max [expr {$scan_budget + $late_shift}] [get_ports scan_en]
set_input_delay {*}$compute -min [expr {0 + $early_shift}] [get_ports scan_en]

# RESETS
# rst_n and ring_rst_n are asynchronous at the pins and go straight into
# two-flop synchronizers (ring_rst_n in both domains). A zero delay on clk gives the pins
# an arrival, without which the timer leaves the synchronizers' inputs untimed.
set asynchronous_resets [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk $asynchronous_resets
# Each reset is bounded to one compute period from its pin, whichever domain
# takes it.
set_max_delay -ignore_clock_latency -from $asynchronous_resets $clk_period
# The synchronizers decide which edge takes a reset, so the pins have no hold check.
set_false_path -hold -from $asynchronous_resets

# CLOCK CROSSINGS
# From clk to ring_clk the ring bridge passes the Gray write pointer of its
# response queue into a synchronizer, and the queue's words, which the ring side
# reads only behind that pointer. Each path is bounded to one compute period
# without the clock trees, so a pointer's bits arrive in the order in which
# they change.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# From ring_clk to clk it passes the request toggle and the Gray read pointer
# into synchronizers, and the request word, which is captured two compute cycles
# after the toggle's first stage. The same bound settles the word a cycle before
# that capture.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# The response queue's words are read at least two ring_clk edges after they
# are written, behind the synchronized pointer, so half a ring_clk period bounds
# them. Their paths share the read multiplexer with ring_clk paths that carry
# 600 ps of hold padding, which one compute period could not hold at the slow
# corner.
set_max_delay -ignore_clock_latency -from [get_cells u_ring_bridge.u_response_fifo.memory*] \
    -to [get_clocks ring_clk] [expr {$ring_period / 2}]
# The two clocks have no fixed phase, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RING CHAIN SCAN DATA
# In the functional mode scan_en holds every scan flop on its data input, so
# the ring chain's scan data pins select nothing there, as the equivalence
# proof of the final netlist with scan_en at 0 shows (make equiv-top-final).
# Their hold is timed in the shift mode, at that mode's 300 ps uncertainty,
# and not against the functional 600 ps. The link from scan_in[96] keeps its
# check, so that the port's hold stays timed in both modes.
if {$kf_mode eq "func"} {
    set ring_registers [all_registers -clock ring_clk]
    set ring_scan_data [get_pins -quiet -of_objects $ring_registers -filter "lib_pin_name == SI"]
    if {[llength $ring_scan_data] > 0} {
        set_false_path -hold -from $ring_registers -to $ring_scan_data
    }
}
