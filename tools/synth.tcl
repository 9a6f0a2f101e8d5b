set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
# Standard cells first, since the first library sets the units, then macros.
read_liberty {*}$env(SYNTH_LIBS)
if {[info exists env(SYNTH_MACRO_LIBS)] && $env(SYNTH_MACRO_LIBS) ne ""} {
    read_liberty {*}$env(SYNTH_MACRO_LIBS)
}

# Cells without a scan twin of the same polarity, and the kit's own bars.
set_dont_use $env(SYNTH_DONT_USE)

set_thread_count $env(SYNTH_THREADS)

# SOURCES
set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach module $env(SYNTH_BLACKBOXES) {
        lappend blackboxes -blackbox $module
    }
}
read_rtl -top $top -include rtl {*}$blackboxes {*}$env(SYNTH_FILES)

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones
# too, so that the gate-level checks pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# THRESHOLD VOLTAGE
# Leakage is priced well above the default, which keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv

# VT SHARE
# The specification allows SLVT on at most 25% of the cells of each level.
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    }
}
set total 0
dict for {vt count} $counts {
    incr total $count
}
set channel [open $out/vt.txt w]
dict for {vt count} $counts {
    puts $channel [format "%-3s %7d %6.1f%%" $vt $count [expr {100.0 * $count / max(1, $total)}]]
}
close $channel

set slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
if {$slvt_pct > $env(SYNTH_SLVT_MAX_PCT)} {
    puts "SLVT on [format %.1f $slvt_pct]% of the cells, above $env(SYNTH_SLVT_MAX_PCT)%"
    exit 1
}

write_netlist $out/$top.v
