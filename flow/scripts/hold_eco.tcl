# HOLD ECO
# The clock ECO changes clock arrivals, and its own timing after its edits lacks the parasitics of
# the nets that it cut. This stage, the last before the final one, times the clock ECO's extracted
# routes against the bank's final views, which sign-off reads, and:
# - sizes each SRAM clock pad of the clock ECO so that its SRAM lies at or just after the latest
#   register less CLOCK_ECO_SKEW plus CLOCK_ECO_MARGIN on the extracted routes;
# - gives the sinks of a clock leaf that have more than HOLD_ECO_CLOCK_SLEW of slew at SS a copy of
#   the leaf buffer at their own centre, or, where every sink of the leaf is that slow, moves the
#   buffer to their centre and sizes it up one step. A leaf's clock slew comes mostly from its wire,
#   so it is about the same at SS as at TT, where sign-off holds it to 60 ps;
# - gives each signal pin with more than HOLD_ECO_SLEW of slew at SS a buffer of its own where the
#   net's global route runs midway between its driver and the pin, outside the macros, since such a
#   pin sits at the end of a long wire whose own resistance makes the slew;
# - repairs hold at every endpoint below HOLD_ECO_MARGIN at FF with the flow's hold repair (delay
#   cells where HOLD_CELL_SETUP_MARGIN of setup slack stays, then buffers);
# - swaps cells on setup paths below HOLD_ECO_SETUP_TARGET at SS for faster ones where hold stays at
#   HOLD_ECO_MARGIN (flow/scripts/setup_recovery.tcl): the clock ECO delays the banks against the
#   top's registers, and a delay cell that an earlier repair put on a bank-to-top path then costs
#   setup alone;
# and routes every signal net again in its global route.
set input_db $::env(LEVEL_DIR)/$::env(HOLD_ECO_SOURCE).odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set reports $level_dir/reports
source flow/scripts/violations.tcl
source flow/scripts/eco_figures.tcl
source flow/scripts/hold_repair.tcl
source flow/scripts/clock_leaves.tcl
source flow/scripts/setup_recovery.tcl
source flow/scripts/route_midpoint.tcl

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/hold_eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/hold_eco_before.spef
}
set figures_before [timing_figures]

global_route -start_incremental -allow_congestion -congestion_iterations 15
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved [dict create]

# SRAM CLOCK PADS
# The clock ECO sizes each SRAM clock pad by its own delay, but the pad also takes the SRAM's clock
# pin off the leaf net, whose driver then runs faster, so the SRAM moves by less than that delay (run
# r27: 11.6 ps for a pad of 25.5 ps). On the clock ECO's extracted routes each pad takes the size that
# puts its SRAM at or just after the latest register (top flip-flops, and the banks' registers by
# their view) less CLOCK_ECO_SKEW plus CLOCK_ECO_MARGIN; the pad's nets keep their parasitics, so the
# timer reads each size's effect.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
set latest 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set pin [get_pins [$inst getName]/CLK]
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "clk"} {
                set latest [expr {max($latest, [arrival $pin])}]
            }
        }
    }
}
set bank_max {}
foreach lib $::env(SLOW_MACRO_LIBS) {
    if {[string match *tlb_bank* $lib]} {
        set file [open $lib]
        regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $file] -> bank_max
        close $file
    }
}
if {$bank_max eq {}} {
    error "hold eco: no max_clock_tree_path in the bank's slow view"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlb_bank"} {
        set latest [expr {max($latest, [arrival [get_pins [$inst getName]/clk]] + $bank_max)}]
    }
}
set sram_floor [expr {$latest - $::env(CLOCK_ECO_SKEW) + $::env(CLOCK_ECO_MARGIN)}]
set sram_pad_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_pads_sized 0
foreach pad [$block getInsts] {
    if {![string match clk_sram_pad_* [$pad getName]]} {
        continue
    }
    set sram {}
    foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
            set sram [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$sram eq {}} {
        continue
    }
    set original [[$pad getMaster] getName]
    set before [arrival $sram]
    set reaching {}
    set short {}
    foreach master $sram_pad_masters {
        $pad swapMaster [[ord::get_db] findMaster $master]
        set at [arrival $sram]
        lappend [expr {$at >= $sram_floor ? "reaching" : "short"}] [list $master $at]
    }
    if {[llength $reaching]} {
        lassign [lindex [lsort -real -index 1 $reaching] 0] best at
    } else {
        lassign [lindex [lsort -real -index 1 $short] end] best at
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
        dict set moved [$pad getName] 1
        incr sram_pads_sized
    }
    puts [format "hold eco: SRAM clock %s at %.1f ps, floor %.1f ps: pad %s %s -> %s, now %.1f ps" \
        [get_full_name $sram] $before $sram_floor [$pad getName] $original $best $at]
}

set clock_slew $::env(HOLD_ECO_CLOCK_SLEW)
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set leaves_repaired 0
set leaf_copies 0
proc centre_of {iterms} {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
foreach port {clk pclk} {
    foreach net [clock_nets [[$block findBTerm $port] getNet] 1] {
        set driver [$net getFirstOutput]
        set sinks [sinks_of $net]
        if {$driver eq "NULL" || ![llength $sinks]} {
            continue
        }
        set buffer [$driver getInst]
        set index [lsearch -exact $leaf_sizes [[$buffer getMaster] getName]]
        if {$index < 0 || [string match clk_sram_pad_* [$buffer getName]]} {
            continue
        }
        set slow {}
        set worst 0.0
        foreach iterm $sinks {
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $clock_slew} {
                lappend slow $iterm
            }
        }
        if {![llength $slow]} {
            continue
        }
        # A net that also drives clock buffers or gates is a branch, whose driver must stay among
        # its loads: it is only sized up, and only where a sink has 5 ps more than the bound.
        set branch [expr {[llength [$net getITerms]] - 1 > [llength $sinks]}]
        if {$branch} {
            if {$worst <= $clock_slew + 5.0 || $index >= [llength $leaf_sizes] - 1} {
                continue
            }
            $buffer swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$index + 1}]]]
            incr leaves_repaired
            puts [format "hold eco: clock branch %s, %.1f ps of clock slew at SS on a sink, now %s" \
                [$buffer getName] $worst [[$buffer getMaster] getName]]
            continue
        }
        incr leaves_repaired
        if {[llength $slow] < [llength $sinks]} {
            # Some sinks stand far from the rest, across a macro or along a long run: a copy of the
            # leaf buffer on the same input net drives them from their own centre.
            lassign [centre_of $slow] x y
            set copy [odb::dbInst_create $block [$buffer getMaster] clk_leaf_copy_$leaf_copies]
            set output [odb::dbNet_create $block clk_leaf_copy_net_$leaf_copies]
            $output setSigType CLOCK
            [$copy findITerm A] connect [[$buffer findITerm A] getNet]
            [$copy findITerm Y] connect $output
            foreach iterm $slow {
                $iterm disconnect
                $iterm connect $output
            }
            place_near $copy $x $y
            incr leaf_copies
            puts [format "hold eco: clock leaf %s, %.1f ps of clock slew at SS, %d of %d sinks to a copy at %.1f, %.1f" \
                [$buffer getName] $worst [llength $slow] [llength $sinks] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        # Every sink is slow: the driver moves to their centre, unless that lies in a macro, and is
        # sized up one step.
        lassign [centre_of $sinks] x y
        lassign [$driver getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) > [um 10.0] && ![in_box [macro_boxes] $x $y]} {
            place_near $buffer $x $y
        }
        if {$index < [llength $leaf_sizes] - 1} {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$index + 1}]]]
        }
        dict set moved [$buffer getName] 1
        puts [format "hold eco: clock leaf %s, %.1f ps of clock slew at SS, %d sinks, now %s at %.1f, %.1f" \
            [$buffer getName] $worst [llength $sinks] [[$buffer getMaster] getName] \
            [expr {[lindex [$buffer getLocation] 0] / double($dbu)}] [expr {[lindex [$buffer getLocation] 1] / double($dbu)}]]
    }
}
puts "hold eco: $leaves_repaired clock leaves over $clock_slew ps, $leaf_copies leaf copies"

# SIGNAL PIN SLEW
# The timer lists every pin over a limit lowered to HOLD_ECO_SLEW; a listed line that does not parse
# stops the stage. Ports are left out. A clock net's pin is taken too: the route ECO splits the long
# clock nets, and one left over the limit here would fail sign-off whatever its buffer costs the
# balance.
set slew_limit $::env(HOLD_ECO_SLEW)
set_max_transition $slew_limit [current_design]
set report $reports/hold_eco_slew_candidates.rpt
report_check_types -max_slew -violators > $report
set_max_transition 320 [current_design]
set file [open $report]
set text [read $file]
close $file
set listed [regexp -all {VIOLATED} $text]
set parsed 0
set slew_pins [dict create]
foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line \
            all pin_name limit slew slack]} {
        error "hold eco: cannot read the slew line '$line'"
    }
    incr parsed
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} {
        puts "hold eco: slew pin $pin_name is a port, left alone"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![$iterm isInputSignal]} {
        continue
    }
    dict lappend slew_pins [$net getName] [list $pin $slew]
}
if {$parsed != $listed} {
    error "hold eco: $listed pins listed over $slew_limit ps, $parsed read"
}
set slew_buffers 0
dict for {net_name items} $slew_pins {
    set net [$block findNet $net_name]
    set pins [lmap item $items {lindex $item 0}]
    lassign [route_midpoint $net [lmap pin $pins {sta::sta_to_db_pin $pin}]] bx by
    lassign [driver_point $net] dx dy
    set worst [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    insert_buffer -buffer_cell $::env(HOLD_ECO_SLEW_CELL) -load_pins $pins -buffer_name slew_eco_$slew_buffers \
        -net_name slew_eco_net_$slew_buffers -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    puts [format "hold eco: net %s, %d pins up to %.1f ps, buffer slew_eco_%d at %.1f, %.1f (driver %.1f, %.1f)" \
        $net_name [llength $pins] $worst $slew_buffers [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
        [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
    incr slew_buffers
}
puts "hold eco: $parsed pins over $slew_limit ps, $slew_buffers buffers"

# HOLD
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin 5 -max_utilization 85 -max_buffer_percent 2 \
    -verbose

# SETUP
# Shift paths are timed with the functional period here, which only adds paths to the search.
lassign [recover_setup $::env(HOLD_ECO_SETUP_TARGET) $::env(HOLD_ECO_MARGIN) 200] setup_swaps setup_tried setup_left
puts "hold eco: $setup_swaps cells swapped on $setup_tried setup endpoints, $setup_left left under $::env(HOLD_ECO_SETUP_TARGET) ps"
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        dict set moved [$inst getName] 1
    }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZE
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && ![dict exists $moved $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
global_route -end_incremental -allow_congestion -congestion_iterations 15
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
puts "hold eco: $added cells added, $rerouted nets to route again"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/hold_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $level_dir/hold_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/hold_eco_after.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/hold_eco_after.spef
}
write_figures $reports/hold_eco.rpt $figures_before [timing_figures] \
    [list sram_pads_sized $sram_pads_sized clock_leaves_repaired $leaves_repaired leaf_copies $leaf_copies slew_buffers $slew_buffers setup_swaps $setup_swaps \
        setup_endpoints_left $setup_left cells_added $added nets_rerouted $rerouted]
report_check_types -max_slew -violators > $reports/hold_eco_slew.rpt
