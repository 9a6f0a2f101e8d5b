set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

sta::set_thread_count $::env(THREADS)

# A missing input stops the run, never an empty report.
proc need_file {path} {
    if {![file isfile $path]} {
        puts "ERROR: missing input $path"
        exit 1
    }
    return $path
}

# LIBRARIES
proc read_cell_libraries {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
        read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
        read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    }
}

# The SRAM views are typical only, and the SDC derates them.
proc read_macro_libraries {} {
    foreach macro {fakeram7_256x32 fakeram7_64x28} {
        read_liberty [need_file $::platform_dir/lib/NLDM/$macro.lib]
    }
}

proc read_parasitics {spef args} {
    read_spef {*}$args [need_file $spef]
}

# A query that finds nothing may give an empty list or NULL, depending on
# the timer's build.
proc found {objects} {
    return [expr {$objects ni {{} NULL}}]
}

# Drivers without parasitics are counted, leaving out output pins that
# drive nothing (unused carry outputs, the clock tree's dummy loads).
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        puts "ERROR: cannot read the parasitic annotation report"
        exit 1
    }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet [list $name]]
        if {[found $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {![found $pin] || ([found $net] && [llength [get_pins -quiet -of_objects $net]] > 1)} {
            lappend missing $name
        }
    }
    puts "ANNOTATION [llength $missing] unannotated drivers: [lrange $missing 0 9]"
    return [llength $missing]
}

# CONSTRAINTS
# The mode's SDC files are read as sign-off reads them, in order, with the
# clock tree built.
proc read_mode_constraints {files} {
    set_operating_conditions -analysis_type on_chip_variation
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $::mode
    set ::env(SIGNOFF_CORNER) $::corner
    foreach sdc $files {
        source [need_file $sdc]
    }
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}

proc ps {value} {
    return [format %.1f [sta::time_sta_ui $value]]
}

# TOP
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# The flat view links the tile's netlist into every tile instance and reads
# the tile's parasitics under each. The model view times the same top with
# the tile's Liberty view of this corner.
proc load_top {} {
    read_cell_libraries $::corner
    read_macro_libraries
    if {$::view eq "flat"} {
        read_verilog [need_file $::env(TILE_NETLIST)]
    } else {
        read_liberty [need_file $::env(TILE_LIB)]
    }
    read_verilog [need_file $::env(TOP_NETLIST)]
    link_design kf_top
    read_mode_constraints $::env(SDC)
    read_parasitics $::env(TOP_SPEF)
    if {$::view eq "flat"} {
        foreach tile $::tiles {
            read_parasitics $::env(TILE_SPEF) -path $tile
        }
    }
}
