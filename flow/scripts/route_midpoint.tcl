# ROUTE MIDPOINT
# Where a buffer splits a long routed net: the centre of the net's global route guide that lies
# nearest to halfway between its driver and its far pins (the Manhattan distance to each), inside
# the core less 2 um and outside every macro (the banks and the SRAMs, over which no cell can stand),
# so that legalization moves the buffer little. A route that runs over a macro or along the core's
# edge gets its buffer where it leaves that stretch. With no such guide, the straight midpoint.
# Coordinates are in database units.

proc macro_boxes {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$::block getCoreArea]
    set inset [expr {round(2.0 * $::dbu)}]
    set ::core_box [list [expr {[$core xMin] + $inset}] [expr {[$core yMin] + $inset}] \
        [expr {[$core xMax] - $inset}] [expr {[$core yMax] - $inset}]]
    return $boxes
}

proc in_box {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The driver's point of a net: its output pin, or its port.
proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        return [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    error "net [$net getName] has no driver"
}

# The mean point of a list of instance pins.
proc pins_point {iterms} {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc route_midpoint {net iterms} {
    lassign [driver_point $net] dx dy
    lassign [pins_point $iterms] sx sy
    set boxes [macro_boxes]
    set best {}
    set best_error {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[in_box $boxes $cx $cy] || ![in_box [list $::core_box] $cx $cy]} {
            continue
        }
        set error [expr {abs((abs($cx - $dx) + abs($cy - $dy)) - (abs($sx - $cx) + abs($sy - $cy)))}]
        if {$best eq {} || $error < $best_error} {
            set best [list $cx $cy]
            set best_error $error
        }
    }
    if {$best eq {}} {
        set best [list [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]]
    }
    return $best
}
