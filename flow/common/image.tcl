source $::env(FLOW_DIR)/common/setup.tcl

foreach file [lef_files] {
    read_lef $file
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The supply straps would hide everything else, and fill and taps would hide
# the placement, so this session drops them before drawing.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        $net destroySWires
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
    }
}

# VIEWS
# placement: cells on the lower layers only, no wires
# density: as placement, with the placement density map for a block whose
# standard cells are smaller than a pixel
# routing: cells and signal wires up to M5
set view placement
if {[info exists ::env(IMAGE_VIEW)]} {
    set view $::env(IMAGE_VIEW)
}
set options {}
foreach layer {M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
if {$view in {placement density}} {
    foreach layer {M4 M5} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {$view eq "density"} {
    gui::set_heatmap Placement ShowLegend 0
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}

# At 0.15 um a pixel a standard cell row is still drawn in the whole block.
set resolution 0.15
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
