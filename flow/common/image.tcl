source $::env(FLOW_DIR)/common/setup.tcl

foreach file [lef_files] {
    read_lef $file
}
read_def $::env(DEF)

# The supply straps would hide the cells, so this session drops them; the
# picture shows placement only.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        $net destroySWires
    }
}
# At 0.15 um a pixel a standard cell row is still drawn in the whole block.
set resolution 0.15
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
