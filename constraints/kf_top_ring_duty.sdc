# RING CLOCK DUTY CYCLE
# Each phase of ring_clk lasts at least 45% of its period. The request word,
# the output address and the ring chain's first registers are loaded on the
# falling edge, so a path between the two edges can lose 5% of the period,
# which its setup takes as extra uncertainty. An uncertainty between edges
# replaces the clock's own 3% there, so the value holds both. Hold between
# the edges keeps almost half a period and needs no addition.
set ring_period [get_property [get_clocks ring_clk] period]
set ring_phase_loss [expr {0.05 * $ring_period}]
set ring_half_cycle_setup [expr {0.03 * $ring_period + $ring_phase_loss}]
set_clock_uncertainty -setup $ring_half_cycle_setup -rise_from [get_clocks ring_clk] -fall_to [get_clocks ring_clk]
set_clock_uncertainty -setup $ring_half_cycle_setup -fall_from [get_clocks ring_clk] -rise_to [get_clocks ring_clk]
