# Hold repair with the library's delay cells. The resizer takes its hold buffers from the cells
# that are not barred, and the platform's list bars every *xp* cell, the delay cells HB1xp67 to
# HB4xp67 among them, so that repair strung BUFx2 cells (14 ps each at the fast corner) where a
# delay cell gives up to 47 ps in less area. The cells in HOLD_CELLS are freed for hold repair
# alone and barred again after it, so that no other repair picks them.
proc repair_hold {args} {
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $cells
    set status [catch {repair_timing -hold {*}$args} message]
    set_dont_use $cells
    if {$status} {
        error $message
    }
}

# Writes the hold slack of every timing-check pin (flip-flop data pins and a hardened block's
# inputs) in the current corner set, one line a pin: "pin slack_ps". scripts/hold_drift.py compares
# two stages' files.
proc write_hold_slacks {path} {
    set pins [all_registers -data_pins]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pins [get_pins [$iterm getName]]
                }
            }
        }
    }
    set file [open $path w]
    set count 0
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || abs($slack) > 1e6} {
            continue
        }
        puts $file "[get_full_name $pin] [format %.2f $slack]"
        incr count
    }
    close $file
    return $count
}
