# Net helpers of the scan stitch (scan_stitch.tcl) and the scan order (scan_order.tcl).

proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# The port, or the pin of a non-buffering cell, that a pin is driven from through buffers, inverters
# and clock gates.
proc source_of {iterm} {
    while {1} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq {}} {
            return none
        }
        lassign $driver kind term
        if {$kind eq "port"} {
            return [$term getName]
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set iterm $candidate
                }
            }
        } else {
            return "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        remove_if_unloaded $old
    }
    $iterm connect $net
}

# A tie cell or net that the RTL left on a scan pin goes once nothing reads it, and so does a buffer
# that synthesis put between a tie and an output port. Left in place, that buffer's net keeps the
# port's name and gives the written netlist a second driver on the port.
proc remove_if_unloaded {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_if_unloaded $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
