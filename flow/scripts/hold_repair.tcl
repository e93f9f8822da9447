# Hold repair with the library's delay cells. The resizer takes its hold buffers from the cells
# that are not barred, and the platform's list bars every *xp* cell, the delay cells HB1xp67 to
# HB4xp67 among them, so that repair strung BUFx2 cells (14 ps each at the fast corner) where a
# delay cell gives up to 47 ps in less area. The cells in HOLD_CELLS are freed for hold repair
# alone and barred again after it, so that no other repair picks them. With HOLD_CELLS empty the
# repair uses the buffers alone.
#
# A delay cell is about two and a half times slower at SS than at FF, a buffer less, so on a path
# whose setup and hold windows are both narrow the delay cells use the setup window up. With
# HOLD_CELL_SETUP_MARGIN set, the delay cells may go only where that much setup slack stays, and a
# second pass with the buffers alone, at the caller's setup margin, mends the rest.
proc repair_hold {args} {
    if {$::env(HOLD_CELLS) eq ""} {
        repair_timing -hold {*}$args
        return
    }
    set delay_args $args
    if {[info exists ::env(HOLD_CELL_SETUP_MARGIN)] && $::env(HOLD_CELL_SETUP_MARGIN) ne ""} {
        set index [lsearch -exact $delay_args -setup_margin]
        if {$index >= 0} {
            lset delay_args [expr {$index + 1}] $::env(HOLD_CELL_SETUP_MARGIN)
        } else {
            lappend delay_args -setup_margin $::env(HOLD_CELL_SETUP_MARGIN)
        }
    }
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $cells
    set status [catch {repair_timing -hold {*}$delay_args} message]
    set_dont_use $cells
    if {$status} {
        error $message
    }
    if {$delay_args ne $args} {
        repair_timing -hold {*}$args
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
