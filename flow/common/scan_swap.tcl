source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl
open_stage 2_power
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain flop becomes its scan twin under the same name, with SE on
# scan_en and SI left open for the stitching after global placement.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![is_scan_flop $inst]} {
        lappend flops $inst
    }
}

# Group members are kept by name: destroying an instance can drop the other
# members of its group in the database.
set members [dict create]
foreach group [$block getGroups] {
    dict set members [$group getName] [lmap inst [$group getInsts] {$inst getName}]
}

set swapped 0
set inverted 0
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    lassign [scan_twin $master_name] twin output
    if {$twin eq ""} {
        error "$name ($master_name) has no scan twin: no scan flop has an asynchronous set or reset"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$scan_flop findITerm CLK] connect [dict get $connections CLK]
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict exists $connections $output]} {
        [$scan_flop findITerm QN] connect [dict get $connections $output]
    }

    # The twin of a flop with Q stores the inverse, so D is inverted in front.
    if {$output eq "Q"} {
        regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] ${name}_data_inverter]
        set inverted_data [odb::dbNet_create $block ${name}_data_inverted]
        [$inverter findITerm A] connect [dict get $connections D]
        [$inverter findITerm Y] connect $inverted_data
        [$scan_flop findITerm D] connect $inverted_data
        incr inverted
    } else {
        [$scan_flop findITerm D] connect [dict get $connections D]
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setLocation {*}$location
        $scan_flop setOrient $orient
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    foreach name [dict get $members [$group getName]] {
        $group addInst [$block findInst $name]
    }
}
global_connect
puts "SCAN SWAP $design: $swapped flops to scan twins, $inverted with an inverter in front of D"

save_stage 3_scan_swap
