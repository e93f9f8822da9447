# SLEW ECO
# The hold ECO routes every signal net again after its edits, and a new route can take a pin that
# stood under the slew limit over it: on run r27's hold ECO the 123 AND3x1 loads of one BUFx6f's net
# rose to 321.4 ps at SS, against 320 ps, from under 290 ps before its reroute. This stage, the last
# before the final one, changes no placement and no route. On the hold ECO's extraction of its
# routes, timed against the bank's final views, it gives the driver of each pin over SLEW_ECO_LIMIT at
# SS a faster flavour of its own cell (the three flavours share outline and pins), the fastest that
# leaves every hold path through the driver at HOLD_ECO_MARGIN or above at every corner (or no worse,
# where one was below), and takes the report again until no swap is left to make.
set input_db $::env(LEVEL_DIR)/hold_eco.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set reports $level_dir/reports
source flow/scripts/violations.tcl
source flow/scripts/eco_figures.tcl
source flow/scripts/setup_recovery.tcl
set limit $::env(SLEW_ECO_LIMIT)
set hold_floor $::env(HOLD_ECO_MARGIN)

# The hold ECO's own extraction of its routes is read, not made again: extraction drops the
# router's patches from the database, which this stage writes back.
foreach corner $corners {
    read_spef -corner $corner $level_dir/hold_eco_after.spef
}
set figures_before [timing_figures]

# The pins over the limit, as "pin slew" pairs. A listed line that does not parse stops the stage.
proc pins_over {limit path} {
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $path
    set_max_transition 320 [current_design]
    set file [open $path]
    set text [read $file]
    close $file
    set listed [regexp -all {VIOLATED} $text]
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line \
                all pin_name pin_limit slew slack]} {
            error "slew eco: cannot read the slew line '$line'"
        }
        lappend pins [list $pin_name $slew]
    }
    if {[llength $pins] != $listed} {
        error "slew eco: $listed pins listed over $limit ps, [llength $pins] read"
    }
    return $pins
}

set swaps 0
set left {}
for {set round 0} {$round < 5} {incr round} {
    set pins [pins_over $limit $reports/slew_eco_round_$round.rpt]
    set drivers [dict create]
    set left {}
    foreach item $pins {
        lassign $item pin_name slew
        set pin [get_pins -quiet $pin_name]
        if {$pin eq {}} {
            lappend left "$pin_name (port) $slew"
            continue
        }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            lappend left "$pin_name (driven by a port) $slew"
            continue
        }
        dict set drivers [[$driver getInst] getName] $pin_name
    }
    set changed 0
    set slews [dict create]
    foreach item $pins {
        dict set slews [lindex $item 0] [lindex $item 1]
    }
    dict for {name pin_name} $drivers {
        set inst [$block findInst $name]
        set original [$inst getMaster]
        if {[$original isBlock] || ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$original getName] -> base flavour]} {
            lappend left "$pin_name [dict get $slews $pin_name] ps (driver $name, [$original getName]) no faster flavour"
            continue
        }
        set floor [expr {min($hold_floor, [recovery_hold $inst])}]
        set faster [lreverse [lrange $::recovery_flavours [expr {[lsearch $::recovery_flavours $flavour] + 1}] end]]
        if {![llength $faster]} {
            lappend left "$pin_name [dict get $slews $pin_name] ps (driver $name, [$original getName]) no faster flavour"
            continue
        }
        set done 0
        foreach candidate_flavour $faster {
            set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$candidate_flavour]
            if {$candidate eq "NULL"} {
                continue
            }
            $inst swapMaster $candidate
            if {[recovery_hold $inst] >= $floor} {
                puts [format "slew eco: %s %s -> %s for %s" $name [$original getName] [$candidate getName] $pin_name]
                set done 1
                break
            }
        }
        if {$done} {
            incr swaps
            incr changed
        } else {
            $inst swapMaster $original
            lappend left "$pin_name [dict get $slews $pin_name] ps (driver $name, [$original getName]) no faster flavour that keeps hold"
        }
    }
    if {!$changed} {
        break
    }
}
foreach item $left {
    puts "slew eco: left over $limit ps: $item"
}
puts "slew eco: $swaps drivers swapped, [llength $left] pins left over $limit ps"
write_db $level_dir/slew_eco.odb
write_figures $reports/slew_eco.rpt $figures_before [timing_figures] \
    [list limit_ps $limit drivers_swapped $swaps pins_left [llength $left]]
report_check_types -max_slew -violators > $reports/slew_eco_slew.rpt
