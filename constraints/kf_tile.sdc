# MODE
# The mode files set kf_mode before they source this file, and read alone it
# gives the functional mode. The shift mode leaves scan_en free, so that its
# transitions are timed at the shift clock's period along with the chains and
# the capture paths.
if {![info exists kf_mode]} {
    set kf_mode func
}

# CLOCK
if {$kf_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 998
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN ENABLE
if {$kf_mode eq "func"} {
    # The functional mode holds scan_en low, so every flop takes its data input.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The tile's timing views are written with ::abstract_views set to 1, because
# the model would otherwise count the clock pin's driver into every arc.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# CHAIN PINS
# Each chain output comes straight from a register and reaches its pin within
# 400 ps of the tile's mean clock arrival. The neighbour's input register gets
# the rest of the period. The 60 ps hold margin between the registers of two
# neighbouring tiles is shared: the launching tile's outputs hold their data
# 10 ps past the mean arrival, which their registers and output buffers give
# unpadded, and the capturing tile's inputs take the other 50 ps. The
# specification derives both under Clocking.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set chain_budget 400
set tile_skew 60
set output_hold 10

set chain_inputs [get_ports {hin_* sin_* tin_* ring_in_* scan_in*}]
set_input_delay {*}$outside -max $chain_budget $chain_inputs
set_input_delay {*}$outside -min [expr {$output_hold - $tile_skew}] $chain_inputs

set chain_outputs [get_ports {hout_* sout_* tout_* ring_out_* scan_out*}]
set_output_delay {*}$outside -max [expr {$clk_period - $chain_budget}] $chain_outputs
set_output_delay {*}$outside -min [expr {-$output_hold}] $chain_outputs

# RESET
# rst_n comes from a reset distribution register of the top, so it takes the
# budget of a chain input.
set_input_delay {*}$outside -max $chain_budget [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$tile_skew}] [get_ports rst_n]

# SCAN ENABLE TIMING
# scan_en is timed in the shift mode only. It crosses the top from the west
# edge to every tile, so the tester and the top's tree take half of the shift
# period and the tile's own tree the rest. It has no register of its own at the
# top, so the hold margin between two tiles' registers does not apply, and its
# earliest arrival is taken at the mean clock arrival.
set enable_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
