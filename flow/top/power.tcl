source $::env(FLOW_DIR)/common/setup.tcl
open_stage 1_floorplan

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M5 to M8 carry the supply down to the rails, the tiles and the memories.
# The M9 straps stand under the bump columns and are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# BUMP PLAN
# The sign-off's supply sources are generated from the same plan, so a core
# that no longer matches the plan's edges stops the stage.
source $flow_dir/top/bump_plan.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set floorplan_edges [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach point [die_outline] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lappend floorplan_edges [expr {$x - [dbu $core_margin]}] [expr {$y - [dbu $core_margin]}]
    }
}
set plan_edges {}
foreach edge [list $core_left $core_bottom $core_right $core_top $notch_left $notch_bottom] {
    lappend plan_edges [dbu $edge]
}
if {$floorplan_edges ne $plan_edges} {
    error "core edges and notch corner (dbu) are $floorplan_edges in the floorplan and $plan_edges in the bump plan:\
        correct flow/top/bump_plan.tcl and run make bump-sources"
}

# BUMP STRAPS
# The deck allows no M9 wire over 2 um wide, so each bump column gets a
# group of straps centred under its pad. One call draws each group, because
# pdngen drops a strap that comes within about 2 um of a strap drawn by
# another call.
set m9_pitch [expr {$m9_width + $m9_spacing}]
set group_half [expr {($m9_straps - 1) * $m9_pitch / 2}]
set column 0
for {set x $bump_offset} {$x + $group_half < $core_right} {set x [expr {$x + $bump_pitch / 2}]} {
    set net [lindex {VDD VSS} [expr {$column % 2}]]
    add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -spacing $m9_spacing \
        -nets $net -number_of_straps $m9_straps -offset [expr {$x - $group_half - $core_left}]
    incr column
}

# Cut pitches keep the V6 and V8 arrays within the deck's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' M5 straps are their supply pins and meet the M6 straps above.
define_pdn_grid -name tiles -macro -cells kf_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M6}

# MEMORIES
# The grid's halo stays inside the rows' cut, so that the rails beside a
# memory still meet the core straps.
define_pdn_grid -name memories -macro -cells $hit_buffer_master -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# SEED QUEUES
# The queues stand under the notch, where the nearest bumps are 20 um away,
# and the core's M7 straps pass them up to 9 um off. Straps of their own on
# M6 and M7 take their current up to the M8 straps without the long way
# along M6.
define_pdn_grid -name queues -macro -cells $seed_queue_master -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid queues -layer M6 -width 0.288 -spacing 0.096 -pitch $queue_strap_pitch -offset [expr {$queue_strap_pitch / 4}]
add_pdn_stripe -grid queues -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {2 * $queue_strap_pitch}] -offset [expr {$queue_strap_pitch / 2}]
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queues -layers {M7 M8}

pdngen

save_stage 2_power
