# BANK-FACING BAND
# The banks' responses and requests reach the strip over the north banks on M7, at the x of their
# pins. In run r04 the response merge was pulled toward the core port at the west end, and
# bank-to-top paths missed by 320 ps. The core response register and the bank request and batch
# registers are therefore put in a band along the strip's south edge, each at the mean x of the
# bank pins that it serves, and held there through the second placement, so that the merge logic
# settles between them and the banks. A bit of the core response serves the same bit of all four
# bank responses. A placement region did less well: the placer's region step diverged (GPL-0307).
set band_bottom 0
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlb_bank"} {
        lappend banks $inst
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
set strip_top [[$block getCoreArea] yMax]
set band [expr {round($::env(BAND) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc bank_pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tlb_bank"} {
            lappend pins $iterm
        }
    }
    return $pins
}

set response_pins [dict create]
foreach bank $banks {
    foreach iterm [$bank getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match bank_rsp_* $pin]} {
            dict lappend response_pins $pin $iterm
            dict lappend response_pins control $iterm
        }
    }
}

set placed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(core_rsp_|bank_req_|bank_batch_)} $name]} {
        continue
    }
    # Instance names keep the netlist's escapes (core_rsp_entry\[3\]). Run r09's pattern matched
    # none of them, so all 128 entry registers and their 768 merge gates were held at one x, the
    # mean of the control pins, and the stack stood at the mouth of the vertical channel.
    if {[regexp {^core_rsp_entry\\?\[(\d+)\\?\]} $name -> bit]} {
        set pins [dict get $response_pins "bank_rsp_entry\[$bit\]"]
    } elseif {[string match core_rsp_* $name]} {
        set pins {}
        foreach pin {bank_rsp_valid bank_rsp_hit bank_rsp_multi} {
            set pins [concat $pins [dict get $response_pins $pin]]
        }
    } else {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pins [concat $pins [bank_pins_of [$iterm getNet]]]
            }
        }
    }
    lassign [$inst getLocation] x y
    if {[llength $pins] > 0} {
        set sum 0
        foreach iterm $pins {
            incr sum [pin_centre $iterm]
        }
        set x [expr {$sum / [llength $pins] - [[$inst getMaster] getWidth] / 2}]
        incr placed
    }
    set fraction [expr {max(0.0, min(1.0, double($y - $band_bottom) / ($strip_top - $band_bottom)))}]
    set row [expr {int($fraction * ($band - $row_height) / $row_height)}]
    $inst setLocation $x [expr {$band_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
}
puts "bank band: [llength $held_registers] registers held between y [expr {double($band_bottom) / $dbu}] and [expr {double($band_bottom + $band) / $dbu}] um, $placed of them over their bank pins"

# RESPONSE MERGE
# The merge's gates for one bit of the core response were placed far from its register in run r05
# (the OA211 of bit 21 at x 4 um, its register at 168 um). Each register's own fan-in cone, the
# gates that no other bit shares, is held at the register through the second placement too.
proc cone_of {iterm depth} {
    set cells {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $cells
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set cells [concat $cells [cone_of $input [expr {$depth - 1}]]]
            }
        }
    }
    return $cells
}

set cones [dict create]
set owners [dict create]
foreach inst $held_registers {
    if {![string match core_rsp_entry* [$inst getName]]} {
        continue
    }
    set cone [lsort -unique [cone_of [$inst findITerm D] 5]]
    dict set cones $inst $cone
    foreach cell $cone {
        dict incr owners $cell
    }
}
set merge_cells 0
dict for {register cone} $cones {
    lassign [$register getLocation] x y
    foreach cell $cone {
        if {[dict get $owners $cell] == 1 && [$cell getPlacementStatus] ne "FIRM"} {
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            lappend held_registers $cell
            incr merge_cells
        }
    }
}
puts "bank band: $merge_cells merge gates held at their response registers"

# CHAIN ENDS
# A chain's last flip-flop drives its scan_out pin in func too, against half the period. The test
# pins sit at the south mouth of the vertical channel, and the serpentine's own end lay at its
# stripe's south edge, as far west or east as the stripe: in run r21 tc_rsp_entry[7] reached
# scan_out[1] over 390 ps of buffered wire, 24.5 ps late at SS. Each chain therefore ends at the
# flip-flop of its stripe nearest the mouth, a held band register excepted: chain 0 first ended on
# bank_batch_value[35], which the band holds in place, and its path to scan_out[0] was 160.8 ps
# short at global route, its last net a 683 ps slew run to the pin.
set channel_west 0
set channel_east [[$block getDieArea] xMax]
foreach bank $banks {
    set box [$bank getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < [[$block getDieArea] xMax] / 2} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    } else {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
}
set chain_end_point [list [expr {($channel_west + $channel_east) / 2}] [[$block getDieArea] yMin]]
