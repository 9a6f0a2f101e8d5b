source $::env(FLOW_DIR)/common/setup.tcl

foreach file [lef_files] {
    read_lef $file
}
read_def $results/final.def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so the platform's via
# values, which its RC settings give in kilohms, are put on them first.
set channel [open $platform_dir/setRC.tcl]
set settings [read $channel]
close $channel
set tech [ord::get_db_tech]
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings] {
    [$tech findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
