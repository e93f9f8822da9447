# ROUTE ECO
# The last misses of the routed top are mended on the route-repaired database. Run r11's route
# repair routed the whole top again after its repair, and the new routes left 11 slew pins, one
# router spacing marker at the edge of u_bank1 and two clock misses that the repair never saw:
# - registers on port paths clocked up to 52.7 ps after the port registers' mean (limit 47.6 ps);
# - a pclk leaf whose split paired a register with the tree builder's dummy load 142 um away, so
#   that its driver stood halfway between, 71 um from the register, with 88.2 ps of clock slew at TT.
# The detailed router cannot route only the changed nets: with the other wires kept, r11's first
# try of this stage reached 594,271 violations a fifth into its first pass, as r10's first route
# repair had. So every signal wire is taken up and the top routed again, which moves every long
# net. Slew is therefore repaired with every net estimated as if routed on M2 all the way, so that
# no route that the router may choose exceeds the limit.
set input_db $::env(LEVEL_DIR)/route_repair.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(PLACE_DONT_USE)]
set reports $level_dir/reports
source flow/scripts/routing_layers.tcl
set_max_transition 320 [current_design]
source flow/scripts/violations.tcl
source flow/scripts/clock_leaves.tcl
source flow/scripts/eco_figures.tcl
source flow/scripts/route_midpoint.tcl

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# EXTRACTED PARASITICS
# The clock edits are decided on the routed wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/route_eco_before.spef
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $level_dir/route_eco_before.spef
}
set figures_before [timing_figures]

# ROUTER MARKERS
# The nets named in the route repair's last detailed-route markers are reported; they are routed
# again with all the others.
set file [open $reports/route_repair_drc.rpt]
set markers 0
foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "router marker names net $name, which the database does not have"
        }
        incr markers
    }
}
close $file
puts "route eco: $markers nets named by router markers"

set clock_root [[$block findBTerm clk] getNet]
set pclk_root [[$block findBTerm pclk] getNet]

proc registers_of {net} {
    set registers {}
    foreach iterm [sinks_of $net] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    return $registers
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The clock gate above a clock net, or root for an ungated one.
proc gate_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master] || [[$inst findITerm A] getNet] eq "NULL"} {
            return root
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc mean_of {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [pin_of $iterm] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# CLOCK LEAVES FAR FROM THEIR REGISTERS
# A register clock pin with more than 75 ps of slew at SS (TT's limit is 60 ps) has its leaf driver
# moved to the centre of the leaf's registers, and the tree builder's dummy loads more than 20 um
# from that centre leave the net.
# The edits are decided here on the extracted parasitics and made after the slew repair, since
# the estimator refuses a repair once the netlist has changed outside it (EST-0104).
set leaf_moves {}
set dropped {}
set register_moves {}
set moved [dict create]
foreach root [list $clock_root $pclk_root] {
    foreach net [clock_nets $root 1] {
        set driver [$net getFirstOutput]
        set registers [registers_of $net]
        if {$driver eq "NULL" || ![llength $registers]
                || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set worst 0.0
        foreach iterm $registers {
            set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max_rise])}]
        }
        if {$worst <= 75.0} {
            continue
        }
        set xs [lmap iterm $registers {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $registers {lindex [$iterm getAvgXY] 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} {
                lassign [$iterm getAvgXY] found lx ly
                if {abs($lx - $x) + abs($ly - $y) > [um 20.0]} {
                    lappend dropped $inst
                }
            }
        }
        set buffer [$driver getInst]
        lassign [$driver getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) > [um 20.0]} {
            lappend leaf_moves [list $buffer $x $y]
        }
        puts [format "leaf %s: %.1f ps of clock slew, driver to %.1f, %.1f" [$buffer getName] \
            $worst [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
}
puts "route eco: [llength $leaf_moves] leaf drivers to move, [llength $dropped] dummy loads to drop"

# LONG CLOCK NETS ABOVE THE LEAVES
# A clk net that drives only clock buffers and gates, and reaches one of them with more than
# ROUTE_ECO_TREE_SLEW of slew at SS, gets a buffer of its own (ROUTE_ECO_TREE_CELL) for those pins
# where the net's global route runs midway between its driver and them, outside the macros
# (flow/scripts/route_midpoint.tcl). The register tree's root wire runs from the central channel to
# the north strip; routed round the top row of banks through the vertical channel on M4 and M5 it
# is about 300 um of wire whose own resistance makes the slew, and neither a larger driver nor the
# wire ECO, which leaves clock nets alone, mends that. The buffer halves each wire, so the top's
# registers are clocked earlier; the clock ECO balances them with the banks after the wire ECO, and
# it also mends the long pclk nets that feed leaf copies, which are left alone here.
set tree_splits {}
foreach root [list $clock_root] {
    foreach net [clock_nets $root 1] {
        if {[llength [sinks_of $net]]} {
            continue
        }
        set slow {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [pin_of $iterm] slew_max_rise]
            if {$slew > $::env(ROUTE_ECO_TREE_SLEW)} {
                lappend slow $iterm
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {[llength $slow]} {
            lassign [route_midpoint $net $slow] x y
            lappend tree_splits [list [lmap iterm $slow {pin_of $iterm}] $x $y]
            puts [format "route eco: clock net %s, %d pins up to %.1f ps of slew, split at %.1f, %.1f" \
                [$net getName] [llength $slow] $worst [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        }
    }
}
puts "route eco: [llength $tree_splits] clock nets to split"

# PORT REGISTERS
# The registers on port paths are held to the mean of their clock arrivals. One more than 40 ps
# away moves to the leaf within 40 um, behind the same clock gate, whose registers are clocked
# nearest that mean.
set clock_sinks [dict create]
foreach net [clock_nets $clock_root 1] {
    foreach iterm [registers_of $net] {
        dict set clock_sinks [[$iterm getInst] getName] $iterm
    }
}
# The port registers are found in the netlist: forward from each data input through logic to the
# first registers, and back from each output to the last ones. Macros end a search.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]}]
}
set port_registers [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
            && [$bterm getName] ni {clk pclk scan_en test_mode rst_n presetn}} {
        lappend queue [$bterm getNet]
    }
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[dict exists $clock_sinks [$inst getName]]} {
            dict set port_registers [$inst getName] [dict get $clock_sinks [$inst getName]]
        } elseif {[is_logic $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
    }
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $seen [[$driver getInst] getName]]} {
        continue
    }
    set inst [$driver getInst]
    dict set seen [$inst getName] 1
    if {[dict exists $clock_sinks [$inst getName]]} {
        dict set port_registers [$inst getName] [dict get $clock_sinks [$inst getName]]
    } elseif {[is_logic $inst]} {
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}
set mean [mean_of [dict values $port_registers]]
set leaves {}
foreach net [clock_nets $clock_root 1] {
    set driver [$net getFirstOutput]
    set registers [registers_of $net]
    if {$driver ne "NULL" && [llength $registers]
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [list $net [mean_of $registers] [gate_of $net]]
    }
}
dict for {name iterm} $port_registers {
    set arrival [get_property [pin_of $iterm] arrival_max_rise]
    if {abs($arrival - $mean) <= 40.0} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set gate [gate_of [$iterm getNet]]
    set best {}
    set best_error [expr {abs($arrival - $mean)}]
    foreach leaf $leaves {
        lassign $leaf net leaf_mean leaf_gate
        lassign [[$net getFirstOutput] getAvgXY] found dx dy
        if {$leaf_gate eq $gate && abs($dx - $x) + abs($dy - $y) <= [um 40.0]
                && abs($leaf_mean - $mean) < $best_error - 10.0} {
            set best $net
            set best_error [expr {abs($leaf_mean - $mean)}]
        }
    }
    if {$best eq {}} {
        puts [format "port register %s at %.1f ps, mean %.1f ps: no leaf nearer the mean" $name \
            $arrival $mean]
        continue
    }
    lappend register_moves [list $iterm $best]
    puts [format "port register %s at %.1f ps, mean %.1f ps: to leaf %s, %.1f ps from the mean" \
        $name $arrival $mean [$best getName] $best_error]
}
puts "route eco: [dict size $port_registers] port registers, mean $mean ps, [llength $register_moves] to move"

# SLEW
# Every signal net is estimated from placement with M2's resistance and capacitance per um, and
# repaired to 20% below the limit.
set_wire_rc -signal -resistance 4.62311E-02 -capacitance 1.84542E-01
estimate_parasitics -placement
set slew_estimated [violations slew]
global_route -start_incremental -allow_congestion -congestion_iterations 15
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 5 -max_utilization 85
set_case_analysis 0 [get_ports {scan_en test_mode}]
set slew_repaired [violations slew]

# CLOCK EDITS
foreach move $leaf_moves {
    lassign $move buffer x y
    place_near $buffer $x $y
    dict set moved [$buffer getName] 1
}
foreach inst $dropped {
    odb::dbInst_destroy $inst
}
set index 0
foreach split $tree_splits {
    lassign $split pins x y
    insert_buffer -buffer_cell $::env(ROUTE_ECO_TREE_CELL) -load_pins $pins -buffer_name clk_split_$index \
        -net_name clk_split_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
}
foreach move $register_moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
}

# LEGALIZE
# Cells that the edits neither added, resized nor moved are held while the others are legalized.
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
puts "route eco: $added cells added, $rerouted nets to route again"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $level_dir/route_eco.odb

# FIGURES
# The timing figures on the routed wires before the edits, and the slew count on the M2 estimate
# before and after the repair. The final stage extracts the new wires.
write_figures $reports/route_eco.rpt $figures_before {} \
    [list slew_violations_m2_estimate_before $slew_estimated \
        slew_violations_m2_estimate_after $slew_repaired cells_added $added nets_rerouted $rerouted \
        router_marker_nets $markers leaf_drivers_moved [llength $leaf_moves] \
        dummy_loads_dropped [llength $dropped] port_registers_moved [llength $register_moves] \
        clock_nets_split [llength $tree_splits]]
report_design_area
