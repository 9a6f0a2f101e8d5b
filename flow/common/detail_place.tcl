source $::env(FLOW_DIR)/common/setup.tcl
open_stage 5_scan_stitch
set block [ord::get_db_block]

# REPAIR AND LEGALIZATION
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isPhysicalOnly] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
puts [format "SLVT %s: %d of %d cells (%.1f%%)" $design $slvt_cells $cells [expr {100.0 * $slvt_cells / $cells}]]
report_design_area
report_worst_slack -max
report_tns

save_stage 6_detail_place
