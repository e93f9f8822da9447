# SETUP RECOVERY
# Helpers for an ECO stage on a routed and extracted database. A hold cell that an earlier repair put
# on a path stays there when a later clock edit gives that path hold slack of its own, and then costs
# setup alone. recover_setup walks the worst setup paths below a target at the slow corner and swaps
# cells on them for faster ones in the same or a narrower footprint: a delay cell (HB1xp67 to
# HB4xp67) for a smaller delay cell, a faster flavour of it or a BUFx2, and any other logic cell
# for a faster flavour of itself. A swap stands only if it raises the path's endpoint slack and
# leaves every hold path through the cell at or above the hold floor at every corner (or, where a
# path was already below it, no worse). No net changes, so the extracted parasitics of every net
# stay valid; flip-flops, clock gates, macros and clock network cells are not touched.

# The flavours from slow to fast.
set ::recovery_flavours {R L SL}

# The masters that a cell may become, each no wider than its own.
proc recovery_candidates {master} {
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
        return {}
    }
    set faster [lrange $::recovery_flavours [lsearch $::recovery_flavours $flavour] end]
    set bases [list $base]
    if {[regexp {^HB([1-4])xp67$} $base -> size]} {
        for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
            lappend bases HB${smaller}xp67
        }
        lappend bases BUFx2
    }
    set candidates {}
    foreach candidate_base $bases {
        foreach candidate_flavour $faster {
            set candidate [[ord::get_db] findMaster ${candidate_base}_ASAP7_75t_$candidate_flavour]
            if {$candidate eq "NULL" || $candidate eq $master || [$candidate getWidth] > [$master getWidth]} {
                continue
            }
            lappend candidates $candidate
        }
    }
    return $candidates
}

# Whether a cell may be swapped: logic on a data path, not a register, clock gate, macro or a cell
# that drives a clock net.
proc recovery_allowed {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![string match *_ASAP7_75t_* $name]
            || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc recovery_hold {inst} {
    set worst {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
            if {$slack ne "" && ($worst eq {} || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    if {$worst eq {}} {
        return 1e9
    }
    return $worst
}

proc recovery_setup {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq ""} {
        return 1e9
    }
    return $slack
}

# Swaps cells on setup paths below target (ps) at the slow corner while hold stays at or above
# hold_floor (ps). Returns a list: cells swapped, endpoints tried, endpoints still below target.
proc recover_setup {target hold_floor max_swaps} {
    set swaps 0
    set tried 0
    set changed [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $target -corner slow]
    set work {}
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set insts {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            lappend insts [[$iterm getInst] getName]
        }
        lappend work [list $endpoint $insts]
    }
    foreach item $work {
        lassign $item endpoint insts
        set slack [recovery_setup $endpoint]
        if {$slack >= $target} {
            continue
        }
        incr tried
        # Delay cells first: they give the most back.
        set delay_cells {}
        set others {}
        foreach name $insts {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [dict exists $changed $name] || ![recovery_allowed $inst]} {
                continue
            }
            if {[string match HB* [[$inst getMaster] getName]]} {
                lappend delay_cells $inst
            } else {
                lappend others $inst
            }
        }
        foreach inst [concat $delay_cells $others] {
            if {$swaps >= $max_swaps || $slack >= $target} {
                break
            }
            set original [$inst getMaster]
            set hold_before [recovery_hold $inst]
            set floor [expr {min($hold_floor, $hold_before)}]
            set reaching {}
            set short {}
            foreach candidate [recovery_candidates $original] {
                $inst swapMaster $candidate
                set new_slack [recovery_setup $endpoint]
                if {[recovery_hold $inst] >= $floor && $new_slack > $slack + 0.5} {
                    lappend [expr {$new_slack >= $target ? "reaching" : "short"}] [list $candidate $new_slack]
                }
            }
            # The slowest candidate that reaches the target keeps the most hold slack; short of
            # the target, the fastest that holds is taken.
            set best {}
            if {[llength $reaching]} {
                set best [lindex [lsort -real -index 1 $reaching] 0 0]
            } elseif {[llength $short]} {
                set best [lindex [lsort -real -index 1 $short] end 0]
            }
            if {$best eq {}} {
                $inst swapMaster $original
                continue
            }
            $inst swapMaster $best
            set slack [recovery_setup $endpoint]
            puts [format "setup recovery: %s %s -> %s, %s at %.1f ps, hold %.1f ps" [$inst getName] \
                [$original getName] [$best getName] [get_full_name $endpoint] $slack [recovery_hold $inst]]
            dict set changed [$inst getName] 1
            incr swaps
        }
    }
    set left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $target -corner slow]]
    return [list $swaps $tried $left]
}
