# ECO FIGURES
# Helpers for an ECO stage on a routed database: the timing figures at each corner and the
# electrical violation counts, and a report of them before and after the edits.

proc timing_figures {} {
    set figures {}
    foreach corner $::corners {
        lappend figures [worst_slack -max -corner $corner] \
            [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    foreach check {slew capacitance fanout} {
        lappend figures [violations $check]
    }
    return $figures
}

# Writes the figures before and after (none if after is empty), then each name and value of extras,
# to path.
proc write_figures {path before after extras} {
    if {![llength $after]} {
        set after [lrepeat [llength $before] {}]
    }
    set file [open $path w]
    puts $file [format "%-28s %10s %10s" figure before after]
    set names {}
    foreach corner $::corners {
        lappend names ${corner}_setup_wns_ps ${corner}_setup_tns_ps ${corner}_hold_wns_ps
    }
    lappend names slew_violations capacitance_violations fanout_violations
    foreach name $names old $before new $after {
        if {$new eq {}} {
            puts $file [format "%-28s %10s" $name [format [expr {[string match *_ps $name] ? "%.1f" : "%d"}] $old]]
        } elseif {[string match *_ps $name]} {
            puts $file [format "%-28s %10.1f %10.1f" $name $old $new]
        } else {
            puts $file [format "%-28s %10d %10d" $name $old $new]
        }
    }
    foreach {name value} $extras {
        puts $file "$name $value"
    }
    close $file
}
