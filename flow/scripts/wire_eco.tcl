# WIRE ECO
# The route ECO leaves a few nets over the slew limit at SS, each a long net across or around a
# row of banks whose global route put most of its length on M2 to M5 (46 to 19 ohm per um) with
# nearly all of its load beyond the wire's resistance: one extracted net is C2 2.38 fF, Rpi
# 4.09 kohm, C1 28.11 fF. No repeater site lies along such a crossing, and a larger driver does
# not shorten the wire's own RC. The wire's resistance is what is left to change: each net whose
# extracted slew exceeds WIRE_ECO_SLEW keeps its global route, but every long run of that route on
# a lower layer is moved to the highest routing layer of the same direction (M6 at 12 ohm per um
# for horizontal runs, M7 at 13 for vertical ones at the top), with a via stack wherever the run
# meets the rest of the route. No cell is added, moved or resized, and no other net's global
# route changes.
set input_db $::env(LEVEL_DIR)/route_eco.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set reports $level_dir/reports
source flow/scripts/routing_layers.tcl
source flow/scripts/violations.tcl
source flow/scripts/clock_leaves.tcl
source flow/scripts/eco_figures.tcl
set threshold $::env(WIRE_ECO_SLEW)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/wire_eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/wire_eco_before.spef
}
set figures_before [timing_figures]

# NETS OVER THE THRESHOLD
# The timer lists every pin over a limit lowered to the threshold; each such pin's net is taken,
# the clock nets excepted (their tree has rules of its own). A listed line that does not parse
# stops the stage.
set clock_net_names [dict create]
foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
    if {$bterm eq "NULL"} {
        error "wire eco: clock [get_name $clock] has no port"
    }
    foreach net [clock_nets [$bterm getNet] 1] {
        dict set clock_net_names [$net getName] 1
    }
}
set_max_transition $threshold [current_design]
set report $reports/wire_eco_candidates.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set text [read $file]
close $file
set listed [regexp -all {VIOLATED} $text]
set parsed 0
set selected [dict create]
set pins_of [dict create]
foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line \
            all pin_name limit slew slack]} {
        error "wire eco: cannot read the slew line '$line'"
    }
    incr parsed
    # A pin's net is found by the timer; a port's, which the timer does not take there, by its
    # terminal in the database.
    set pin [get_pins -quiet $pin_name]
    if {$pin ne {}} {
        set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    } elseif {[get_ports -quiet $pin_name] ne {} && [$block findBTerm $pin_name] ne "NULL"
            && [[$block findBTerm $pin_name] getNet] ne "NULL"} {
        set net_name [[[$block findBTerm $pin_name] getNet] getName]
    } else {
        error "wire eco: the slew report names $pin_name, which the design does not have"
    }
    if {[dict exists $clock_net_names $net_name]} {
        continue
    }
    if {![dict exists $selected $net_name] || [dict get $selected $net_name] < $slew} {
        dict set selected $net_name $slew
    }
    dict lappend pins_of $net_name $pin_name
}
if {$parsed != $listed} {
    error "wire eco: $listed pins listed over $threshold ps, $parsed read"
}
set_max_transition 320 [current_design]
puts "wire eco: $parsed pins over $threshold ps on [dict size $selected] nets"

# PORT PATHS
# The test, APB and pclk pins sit at the south mouth of the vertical channel, one bank row away
# from the strip's registers. In run r21 the func path from tc_rsp_entry[7] to scan_out[1] ran 390
# ps of buffered wire and missed its half-period budget by 24.5 ps at SS, and on the tree stage of
# the next run the path to scan_out[0] was estimated 98.7 ps short. The nets of the worst setup path
# into each output port with less than WIRE_ECO_PORT_SLACK of slack are moved up as well, and the
# slew of their sink pins on the path is reported after the move. Input paths are left alone, since
# no hold repair follows and a faster input wire takes hold slack from the capturing register.
set port_margin $::env(WIRE_ECO_PORT_SLACK)
set port_paths [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    set path [find_timing_paths -to $port -path_delay max]
    if {$path eq {}} {
        continue
    }
    set slack [get_property $path slack]
    if {$slack eq "" || $slack >= $port_margin} {
        continue
    }
    dict set port_paths $name $slack
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        if {[get_pins -quiet $pin_name] ne {}} {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        } elseif {[$block findBTerm $pin_name] ne "NULL"} {
            set net_name [[[$block findBTerm $pin_name] getNet] getName]
        } else {
            continue
        }
        if {[dict exists $clock_net_names $net_name]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {![dict exists $selected $net_name] || [dict get $selected $net_name] < $slew} {
            dict set selected $net_name $slew
        }
        dict lappend pins_of $net_name $pin_name
    }
}
dict for {name slack} $port_paths {
    puts [format "wire eco: port %s, %.1f ps of setup slack" $name $slack]
}
puts "wire eco: [dict size $port_paths] port paths under $port_margin ps, [dict size $selected] nets in all"
dict for {name slew} $selected {
    puts [format "wire eco: net %s, %.1f ps" $name $slew]
}

# LAYER PROMOTION OF THE GLOBAL ROUTES
# A run is a guide on one layer whose length along the layer's direction is at least
# WIRE_ECO_PROMOTE_UM. It moves to the highest routing layer of that direction, widened by
# WIRE_ECO_WIDEN gcells on each side so that the detailed router can pass the supply straps of
# that layer (M7's pairs span 1.5 um in every 10.8, M6's 0.67 um in every 5.4). Wherever another
# guide of the net overlaps or abuts the run, a via stack of one gcell joins the run's old layer
# to the new one, so the route stays connected at its pins, turns and branches. Over a bank only
# M7 is free, and M2 to M6 runs never lie there, since the bank obstructs M1 to M6. A trial on the
# top that routed these nets afresh in new global routes, with twice M3's width, took most of them
# under the limit, but the global router moved two of them from M7 to M5 and from M4 to M2, and
# they came out slower than before.
set promote_min [expr {round($::env(WIRE_ECO_PROMOTE_UM) * $dbu)}]
set widen $::env(WIRE_ECO_WIDEN)
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "wire eco: the database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "wire eco: the gcell grid has fewer than two lines in a direction"
}
set gcell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set die [$block getDieArea]
set tech [$block getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# The highest routing layer of each direction within the level's range.
set target_of [dict create]
foreach direction {HORIZONTAL VERTICAL} {
    set best NULL
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        if {[$layer getDirection] eq $direction && ($best eq "NULL"
                || [$layer getRoutingLevel] > [$best getRoutingLevel])} {
            set best $layer
        }
    }
    if {$best eq "NULL"} {
        error "wire eco: no $direction routing layer up to $top_layer"
    }
    dict set target_of $direction $best
}
proc layer_at {level} {
    foreach layer [$::tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
            return $layer
        }
    }
    error "wire eco: no routing layer at level $level"
}

# The gcells of box (x0 y0 x1 y1) that hold the region r, which may be a line on its edge.
proc snap_span {lo hi box_lo box_hi origin pitch} {
    set a [expr {$origin + int(floor(double($lo - $origin) / $pitch)) * $pitch}]
    set b [expr {$origin + int(ceil(double($hi - $origin) / $pitch)) * $pitch}]
    set a [expr {max($a, $box_lo)}]
    set b [expr {min($b, $box_hi)}]
    if {$b <= $a} {
        if {$a >= $box_hi} {
            set a [expr {$box_hi - $pitch}]
            set b $box_hi
        } else {
            set b [expr {$a + $pitch}]
        }
    }
    return [list $a $b]
}

set promoted_runs 0
set promoted_um 0.0
set promoted_nets 0
dict for {name slew} $selected {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "wire eco: no net $name in the database"
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {$guides eq {}} {
        error "wire eco: net $name has no global route in the database"
    }
    set kept {}
    set added {}
    set runs 0
    foreach record $guides {
        lassign $record layer via_layer box congested term jumper
        lassign $box x0 y0 x1 y1
        set direction [$layer getDirection]
        set length [expr {$direction eq "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0}]
        set target [dict get $target_of $direction]
        if {$layer ne $via_layer || [$layer getRoutingLevel] < 2 || $length < $promote_min
                || [$target getRoutingLevel] <= [$layer getRoutingLevel]} {
            lappend kept $record
            continue
        }
        incr runs
        set promoted_um [expr {$promoted_um + double($length) / $dbu}]
        # The run on its new layer, widened across its direction and kept inside the die.
        if {$direction eq "HORIZONTAL"} {
            set wide [list $x0 [expr {max($y0 - $widen * $gcell_y, [$die yMin])}] \
                $x1 [expr {min($y1 + $widen * $gcell_y, [$die yMax])}]]
        } else {
            set wide [list [expr {max($x0 - $widen * $gcell_x, [$die xMin])}] $y0 \
                [expr {min($x1 + $widen * $gcell_x, [$die xMax])}] $y1]
        }
        lappend added [list $target $target $wide $congested 0 0]
        # A via stack at each place where another guide of the net meets the run.
        set joints 0
        foreach other $guides {
            if {$other eq $record} {
                continue
            }
            lassign [lindex $other 2] ox0 oy0 ox1 oy1
            if {$ox0 > $x1 || $ox1 < $x0 || $oy0 > $y1 || $oy1 < $y0} {
                continue
            }
            set other_level [[lindex $other 0] getRoutingLevel]
            if {abs($other_level - [$layer getRoutingLevel]) > 1 && [lindex $other 0] ne $target} {
                continue
            }
            lassign [snap_span [expr {max($ox0, $x0)}] [expr {min($ox1, $x1)}] $x0 $x1 $origin_x $gcell_x] sx0 sx1
            lassign [snap_span [expr {max($oy0, $y0)}] [expr {min($oy1, $y1)}] $y0 $y1 $origin_y $gcell_y] sy0 sy1
            for {set level [$layer getRoutingLevel]} {$level < [$target getRoutingLevel]} {incr level} {
                lappend added [list [layer_at $level] [layer_at [expr {$level + 1}]] \
                    [list $sx0 $sy0 $sx1 $sy1] $congested 0 0]
            }
            incr joints
        }
        if {$joints == 0} {
            error "wire eco: a run of net $name on [$layer getName] meets no other guide of its net"
        }
    }
    if {$runs == 0} {
        continue
    }
    incr promoted_nets
    incr promoted_runs $runs
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    # Stacks that meet at one gcell are written once.
    set unique {}
    foreach record $added {
        if {$record ni $unique} {
            lappend unique $record
        }
    }
    foreach record [concat $kept $unique] {
        lassign $record layer via_layer box congested term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
        if {$jumper} {
            $guide setIsJumper 1
        }
    }
    puts [format "wire eco: net %s, %d runs moved up" $name $runs]
}
puts [format "wire eco: %d runs of %d nets moved up, %.1f um" $promoted_runs $promoted_nets $promoted_um]

# The detailed router cannot route only these nets: with the other wires kept, a trial of this
# stage on the bank's routed database stood at 528,623 violations a third into its first pass with
# four nets changed. So every signal wire is taken up and routed again in the global routes, which
# every other net keeps unchanged.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "wire eco: $rerouted nets to route again"
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/wire_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $level_dir/wire_eco.odb

# FIGURES ON THE NEW WIRES
# Each selected net's slew is read again on the pins that were over the threshold.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/wire_eco_after.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/wire_eco_after.spef
}
set figures_after [timing_figures]
set moved {}
dict for {name slew} $selected {
    set worst 0.0
    set names [dict get $pins_of $name]
    foreach pin [concat [get_pins -quiet $names] [get_ports -quiet $names]] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    lappend moved [format "%s %.1f %.1f" $name $slew $worst]
}
write_figures $reports/wire_eco.rpt $figures_before $figures_after \
    [list threshold_ps $threshold port_paths [dict size $port_paths] nets_selected [dict size $selected] \
    nets_moved $promoted_nets \
    runs_moved $promoted_runs run_length_um [format %.1f $promoted_um]]
set file [open $reports/wire_eco.rpt a]
puts $file "net slew_before_ps slew_after_ps"
foreach line $moved {
    puts $file $line
}
puts $file "port slack_before_ps slack_after_ps"
dict for {name slack} $port_paths {
    set path [find_timing_paths -to [get_ports $name] -path_delay max]
    puts $file [format "%s %.1f %.1f" $name $slack [get_property $path slack]]
}
close $file
