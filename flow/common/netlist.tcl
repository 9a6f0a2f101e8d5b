proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [regexp {^SDF} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
    return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

proc is_spare {inst} {
    return [string match "${::spare_prefix}*" [$inst getName]]
}

proc is_bterm {object} {
    return [string match {*dbBTerm} $object]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Driver of a net behind any buffers and inverters: an ITerm, a BTerm or NULL.
proc net_source {net} {
    while {$net != "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return $bterm
            }
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Clock port that reaches a register's clock pin, through repeaters and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net != "NULL"} {
        set source [net_source $net]
        if {$source == "NULL"} {
            return ""
        }
        if {[is_bterm $source]} {
            return [$source getName]
        }
        set gate [$source getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} {
            return ""
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register behind a net, with the repeaters between it and the net;
# nothing where logic or a tie drives the net.
proc registers_behind {net} {
    set cells {}
    while {$net != "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            return {}
        }
        set cell [$driver getInst]
        lappend cells $cell
        if {[is_flop $cell]} {
            return $cells
        }
        if {![is_repeater $cell]} {
            return {}
        }
        set net [[$cell findITerm A] getNet]
    }
    return {}
}

# Registers that a net reaches, with the repeaters on the way.
proc registers_ahead {net} {
    set cells {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[is_flop $cell]} {
                lappend cells $cell
            } elseif {[is_repeater $cell]} {
                lappend cells $cell
                lappend nets [[$cell getFirstOutput] getNet]
            }
        }
    }
    return $cells
}

proc pin_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Registers that drive the given pins of an instance.
proc registers_driving {inst pin_patterns} {
    set cells {}
    foreach iterm [$inst getITerms] {
        if {[pin_matches [[$iterm getMTerm] getName] $pin_patterns] && [$iterm getNet] != "NULL"} {
            lappend cells {*}[registers_behind [$iterm getNet]]
        }
    }
    return [lsort -unique $cells]
}
