# Writes one mode's constraints of a routed level at one corner as a plain SDC
# for the hand-off. The project's constraints place the port budgets at the
# mean clock arrival of the layout's registers; read on the routed, extracted
# level, that arrival is resolved, and the written file names the register
# clock pin that stands at it, so it reads without the project's helper
# procedures.
source $::env(FLOW_DIR)/common/setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# ONE CORNER A FILE
# Sign-off times each corner in a session of its own and takes the register
# nearest the mean at that corner. A register that stands near the mean at
# every corner can still differ by 2 ps in its early or late latency, which a
# port path carries in full, so each corner gets its own file, written the
# same way.
read_libraries [dict get $corner_names $corner]
foreach file [lef_files] {
    read_lef $file
}
read_def $results/final.def
source $platform_dir/setRC.tcl
read_spef $results/final.spef

set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
foreach file $::env(HANDOFF_EXTRA_SDC) {
    read_sdc $file
}
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)

# DRIVING CELLS
# The driving cell is written with the corner library's name, which differs
# from the kit's file to file, so it is named by cell alone, as in the
# project's constraints.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

set channel [open $::env(HANDOFF_SDC) w]
puts -nonewline $channel $text
close $channel
