# Writes one mode's constraints of a routed level as a plain SDC for the
# hand-off. The project's constraints place the port budgets at the mean clock
# arrival of the layout's registers; read on the routed, extracted level, that
# arrival is resolved, and the written file names the register clock pin that
# stands at it, so it reads without the project's helper procedures.
source $::env(FLOW_DIR)/common/setup.tcl
set mode $::env(HANDOFF_MODE)

read_libraries
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
source $platform_dir/setRC.tcl
read_spef $results/final.spef

write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
