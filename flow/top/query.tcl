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

# Cells of the unit whose registers drive the given ports: every cell whose
# name lies in the hierarchy of those registers.
proc unit_driving_ports {port_patterns} {
    set block [ord::get_db_block]
    set prefixes {}
    foreach bterm [$block getBTerms] {
        if {![pin_matches [$bterm getName] $port_patterns] || [$bterm getNet] == "NULL"} {
            continue
        }
        set source [net_source [$bterm getNet]]
        if {$source != "NULL" && ![is_bterm $source]} {
            set name [[$source getInst] getName]
            set dot [string first . $name]
            if {$dot > 0} {
                lappend prefixes [string range $name 0 $dot]
            }
        }
    }
    set prefixes [lsort -unique $prefixes]
    set cells {}
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                lappend cells $inst
                break
            }
        }
    }
    return [list $prefixes $cells]
}
