# CLOCK LEAF NETS
# Helpers for a clock-tree stage. The tree builder's leaf regions are bounded in sinks but not in
# size, and leaf nets are routed as signals on M2 and M3, so a long leaf has a slow clock edge.

# The clock nets from a root, through buffers and, if asked, through clock gates.
proc clock_nets {root through_gates} {
    set nets {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The clock pins on a net that are neither buffers nor clock gates.
proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Takes out the tree builder's latency-balancing buffers (delaybuf_*), each load going to the
# buffer's input net. Returns their number.
proc remove_delay_buffers {} {
    set removed 0
    foreach inst [$::block getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}

proc place_near {inst x y} {
    set core [$::block getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Each leaf buffer below the root moves to the centre of its sinks, and a leaf whose sinks span more
# than span_um (width plus height) is split among copies of its buffer, all on the same input net.
# Returns the number of copies made.
proc split_leaves {root span_um prefix} {
    set span [expr {$span_um * $::dbu}]
    set split 0
    foreach net [clock_nets $root 1] {
        set sinks [sinks_of $net]
        set driver [$net getFirstOutput]
        if {![llength $sinks] || $driver eq "NULL"
                || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set points {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        set axis [expr {$width >= $height ? 0 : 1}]
        set count [expr {max(1, int(ceil(double($width + $height) / $span)))}]
        set points [lsort -integer -index $axis $points]
        set size [expr {int(ceil(double([llength $points]) / $count))}]
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        for {set first 0} {$first < [llength $points]} {incr first $size} {
            set group [lrange $points $first [expr {$first + $size - 1}]]
            if {$first == 0} {
                set target $buffer
            } else {
                incr split
                set target [odb::dbInst_create $::block [$buffer getMaster] ${prefix}_$split]
                set output [odb::dbNet_create $::block ${prefix}_net_$split]
                $output setSigType CLOCK
                [$target findITerm A] connect $input
                [$target findITerm Y] connect $output
                foreach point $group {
                    [lindex $point 2] disconnect
                    [lindex $point 2] connect $output
                }
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            place_near $target $x $y
        }
    }
    return $split
}

# Behind each clock gate the buffers above the leaves move level by level from the bottom, each to
# the centre of the buffers that it drives, and the gate then goes beside the first buffer behind
# it, so that the ICGx1 drives only a short net.
proc place_gate_subtrees {} {
    foreach inst [$::block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set levels [list [list [[$inst getFirstOutput] getNet]]]
        while {1} {
            set next {}
            foreach net [lindex $levels end] {
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
                            && [$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
                        lappend next [[$load getFirstOutput] getNet]
                    }
                }
            }
            if {![llength $next]} {
                break
            }
            lappend levels $next
        }
        for {set level [expr {[llength $levels] - 1}]} {$level >= 1} {incr level -1} {
            foreach net [lindex $levels $level] {
                if {[llength [sinks_of $net]]} {
                    continue
                }
                set xs {}
                set ys {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lassign [$iterm getAvgXY] found x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
                if {[llength $xs]} {
                    place_near [[$net getFirstOutput] getInst] \
                        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                }
            }
        }
        set first [lindex [lindex $levels 1] 0]
        if {$first ne ""} {
            lassign [[[$first getFirstOutput] getInst] getLocation] x y
            place_near $inst $x $y
        }
    }
}
