set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set design       $::env(DESIGN)
set results      $::env(RESULTS)

set_thread_count $::env(THREADS)
if {[info exists ::env(TIMER_SETUP)]} {
    source $::env(TIMER_SETUP)
}

set level        [string map {kf_ ""} $design]

source $flow_dir/$level/settings.tcl
source $flow_dir/common/netlist.tcl

# LIBRARIES
# Cells of all three threshold flavours are read, so that the netlist and the
# repair steps may mix them. The SLVT share is reported after placement.
set cell_flavours {L R SL}
set corner_names {slow SS typical TT fast FF}

proc liberty_files {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    set files {}
    foreach flavour $::cell_flavours {
        set vt ${flavour}VT
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $::macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    foreach block $::block_masters {
        lappend files $::env(BLOCK_VIEWS)/${block}_[dict get {SS slow TT typical FF fast} $corner].lib
    }
    return $files
}

proc lef_files {} {
    set lef_dir $::platform_dir/lef
    set files [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach flavour $::cell_flavours {
        lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        lappend files $lef_dir/$macro.lef
    }
    foreach block $::block_masters {
        lappend files $::env(BLOCK_VIEWS)/$block.lef
    }
    return $files
}

proc read_libraries {{corner SS}} {
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
}

# Setup is closed at the slow corner and hold at both, so the stages from the
# clock tree on time the slow and the fast corner in one session.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach {name corner} {slow SS fast FF} {
        foreach file [liberty_files $corner] {
            read_liberty -corner $name $file
        }
    }
}

# MODES
# The flow times and repairs the sign-off modes, func and shift, in one
# session. The corners' scenes (slow, and fast from the clock tree on) time
# the functional mode, and the shift mode gets a scene at each of them.
proc read_mode_constraints {} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
}

proc define_mode_scenes {corners} {
    if {$corners eq "slow"} {
        define_scene slow -mode func -liberty [liberty_files SS]
    }
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [liberty_files [dict get $::corner_names $corner]]
    }
}

# The weakest cells stay out of repair, and the scan flops and clock gates
# are placed by the scan swap and synthesis alone. Filler and tap cells have
# no timing view, so they need no bar.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
}

# STAGES
proc open_design {} {
    foreach file [lef_files] {
        read_lef $file
    }
    read_libraries
    read_verilog $::env(NETLIST)
    link_design $::design
    read_mode_constraints
    define_mode_scenes slow
    source $::platform_dir/setRC.tcl
    set_flow_dont_use
}

proc open_stage {stage {corners slow}} {
    if {$corners eq "slow"} {
        read_libraries
    } else {
        read_corner_libraries
        set corners {slow fast}
    }
    read_db $::results/$stage.odb
    read_mode_constraints
    define_mode_scenes $corners
    source $::platform_dir/setRC.tcl
    set_flow_dont_use
}

# The stage's netlist leaves out taps and other cells without logic, so that
# it can be proved against the RTL.
proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $::results/$stage.v
}

proc microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Corners of the die in dbu. Depending on the build, the polygon's points
# come as a list of pairs or as a vector object.
proc die_outline {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    if {[llength [lindex $points 0]] == 2} {
        return $points
    }
    set outline {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend outline [list [$point getX] [$point getY]]
    }
    return $outline
}

# PORT BUFFERS
# Setup repair may take out the buffer behind an input port as redundant. In
# layout TR27 the top's repair stage did so behind scan_en, which left the
# port driving ring bridge registers directly, against sign-off's rule that a
# port meets logic only through a buffer. Such a port gets a buffer again,
# in front of all its loads, before the stage legalizes.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set mended {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] eq "CLOCK"
            || [$bterm getName] in {clk ring_clk}} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![is_repeater [$iterm getInst]]} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -buffer_cell $::port_buffer_cell \
                -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_name port_buffer
            lappend mended [$bterm getName]
        }
    }
    puts "PORT BUFFERS $::design: [llength $mended] input ports buffered again [lrange $mended 0 9]"
}

# LEGALIZATION
# The legalizer keeps every cell outside a region that is not a member of it,
# however the region was declared, and moved port buffers at the merge unit
# by 170 um. Cells that stand inside a region's box, or within the reach of
# a macro halo of it, join its group first.
proc join_regions {reach} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] == 0} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lassign [inst_center $inst] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 - $reach && $x < $x1 + $reach && $y >= $y0 - $reach && $y < $y1 + $reach} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "REGIONS $joined cells joined the region they stand in"
}

# REPORTS
# SLVT share, area, worst paths and one FIGURES line for the run table.
proc report_stage_figures {stage} {
    set block [ord::get_db_block]
    set cells 0
    set slvt_cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$inst isPhysicalOnly] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
    set slvt_share [expr {100.0 * $slvt_cells / $cells}]
    puts [format "SLVT %s: %d of %d cells (%.1f%%)" $::design $slvt_cells $cells $slvt_share]
    report_design_area
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::results/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 5 >> $::results/${stage}_paths.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts [format "FIGURES %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f cell_area_um2 %.1f cells %d slvt_pct %.1f" \
        $::design $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $cell_area $cells $slvt_share]
}

# Largest slew at the clock pins of registers and clock gates, in ps.
proc clock_slew {} {
    set slew 0.0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_clock]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}
