# Writes one mode's constraints of a routed level as a plain SDC for the
# hand-off. The project's constraints place the port budgets at the mean clock
# arrival of the layout's registers; read on the routed, extracted level, that
# arrival is resolved, and the written file names the register clock pin that
# stands at it, so it reads without the project's helper procedures.
source $::env(FLOW_DIR)/common/setup.tcl
set mode $::env(HANDOFF_MODE)

# CORNERS
# Sign-off takes the register nearest the mean afresh at each corner, but the
# written file names one for every corner. With the views' three corners and
# the parasitics loaded before the constraints, the helper takes the register
# nearest the mean at all of them at once.
define_corners slow typical fast
foreach {name corner} $corner_names {
    foreach file [liberty_files $corner] {
        read_liberty -corner $name $file
    }
}
read_db $results/final.odb
source $platform_dir/setRC.tcl
read_spef $results/final.spef

set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)

# ONE FILE FOR EVERY CORNER
# With three corners loaded, the driving cell is written with the slow
# library's name, which a session at another corner does not find, so it is
# named by cell alone, as in the project's constraints. A derate on a macro is
# written once for each corner's copy of its library, and the copies are
# dropped.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] \n]
close $channel

set written {}
set seen {}
foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[string match {set_timing_derate *\]} $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    lappend written $line
}

set channel [open $::env(HANDOFF_SDC) w]
puts -nonewline $channel [join $written \n]
close $channel
