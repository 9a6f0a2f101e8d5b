source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(CHECK_STAGE)

# The make include runs this script in the router's strict mode, in which a
# constraint that matches no object ends the run with an error.
read_libraries
read_db $results/$stage.odb
foreach mode {func shift} {
    set sdc $::env([string toupper $mode]_SDC)
    read_sdc -mode $mode $sdc
    puts "CONSTRAINTS $design $stage: every object named in $sdc exists"
}
