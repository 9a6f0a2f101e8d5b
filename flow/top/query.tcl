# Tile instances from west to east, in the order of the hit bus: each tile's
# hin_frame is driven by the previous tile's hout_frame.
proc tiles_in_order {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "kf_tile"} {
            lappend tiles $inst
        }
    }
    set first {}
    set next [dict create]
    foreach tile $tiles {
        set source [net_source [[$tile findITerm hin_frame] getNet]]
        if {$source != "NULL" && ![is_bterm $source] && [$source getInst] in $tiles} {
            dict set next [$source getInst] $tile
        } else {
            lappend first $tile
        }
    }
    if {[llength $first] != 1} {
        error "the hit bus does not run through the [llength $tiles] tiles as one chain"
    }
    set ordered $first
    while {[dict exists $next [lindex $ordered end]]} {
        lappend ordered [dict get $next [lindex $ordered end]]
    }
    if {[llength $ordered] != [llength $tiles]} {
        error "the hit bus reaches [llength $ordered] of [llength $tiles] tiles"
    }
    return $ordered
}

proc macros_of {master_name} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend macros $inst
        }
    }
    return [lsort -command compare_names $macros]
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}
