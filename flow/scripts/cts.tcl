set input_db $::env(LEVEL_DIR)/place.odb
source flow/scripts/load.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(PLACE_DONT_USE)]
set db [ord::get_db]

# CLOCK WIRES
# The router keeps the tree's inner nets on M4 to M6. In run r04 they came out 12% longer than their
# Steiner estimate, and the extracted wires had 29 ohm and 0.19 fF per routed um, with a via every
# 1.5 um, against M5's 19 ohm and 0.17 fF. Per um of estimate that is 32 ohm and 0.21 fF, which the
# tree is sized and timed with.
set_wire_rc -clock -resistance 0.032 -capacitance 0.21

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the flops. The
# SRAM clock pins (25 fF each) are taken off the clock net here and get a leaf buffer of their own
# in the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# CLOCK TREE
# Small leaf clusters keep every leaf net short, because the router takes leaf nets for signals and
# routes them on M2 and M3 with detours. The clock gates are clustered in pairs at most, so that no
# net of the gates' own tree crosses the bank. The tree gets no non-default rule: with the doubled
# spacing on its trunk nets the global router kept a few overflows and restarted its iterations for
# each net whose rule it dropped.
set buffers $::env(CTS_BUFFERS)
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 30 \
    -repair_clock_nets -apply_ndr none {*}$::env(CTS_OPTIONS)

# CLOCK NETWORK
# clock_nets, sinks_of and place_near are shared with the top's tree stage.
source flow/scripts/clock_leaves.tcl

# Puts a new buffer between a pin and the net that drives it.
proc buffer_pin {iterm master name} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $::block $master clkbuf_$name]
    set output [odb::dbNet_create $::block clknet_$name]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$iterm getAvgXY] found x y
    place_near $buffer $x $y
    return $buffer
}

set clock_net [[$block findBTerm clk] getNet]

# DELAY BUFFERS
# The tree builder's latency balancing put two or three delay buffers too many ahead of some clock
# gates (70 ps late in run r04). They are taken out, and the branches are balanced below instead.
remove_delay_buffers

# SRAM LEAF BUFFERS
# Each SRAM clock pin gets a buffer of the register tree's leaf size beside it, driven from the net
# that feeds the nearest leaf buffer of the register tree. It is thus clocked one leaf buffer after
# that net, like the flip-flops. Leaves behind a clock gate never qualify.
set register_leaves {}
foreach net [clock_nets $clock_net 0] {
    if {[llength [sinks_of $net]] > 0 && [$net getFirstOutput] ne "NULL"} {
        lappend register_leaves $net
    }
}
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    foreach net $register_leaves {
        lassign [[$net getFirstOutput] getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best [[$net getFirstOutput] getInst]
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "no register-tree leaf for [[$iterm getInst] getName]"
    }
    set name [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9_]+} $name _ name
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_near $buffer $x $y
}

# CLOCK PIN BUFFER
# The tree's root stands at the centre of its sinks, far from the clock pin. Without a buffer at the
# pin, the port's driver (a BUFx2 in the constraints) drives the whole run to the root, which was
# 90 um of M4 and M5 in run r04 and cost 85 ps there.
set box [[$block findBTerm clk] getBBox]
set pin_buffer [odb::dbInst_create $block [$db findMaster [lindex $buffers end]] clkbuf_pin]
set trunk [odb::dbNet_create $block clknet_pin]
$trunk setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
}
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $trunk
place_near $pin_buffer [$box xCenter] [$box yCenter]

# LEAF NETS
# Below a clock gate the tree builder clusters no sinks (fewer than its threshold), and its last
# buffers stand at the corners of a geometric grid, up to 60 um from their flip-flops. Leaf nets
# are routed as signals on M2 and M3, so such a net got 136 ps of slew at the typical corner. Each
# leaf buffer is therefore moved to the centre of its flip-flops, and a leaf wider than the span
# below is split among copies of its buffer, all on the same input net.
set leaf_span [expr {40 * $dbu}]
set split 0
foreach net [clock_nets $trunk 1] {
    set sinks [sinks_of $net]
    set driver [$net getFirstOutput]
    if {![llength $sinks] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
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
    set count [expr {max(1, int(ceil(double($width + $height) / $leaf_span)))}]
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
            set target [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split]
            set output [odb::dbNet_create $block clknet_split_$split]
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

# The buffers above the leaves are moved the same way, level by level from the bottom, each to the
# centre of the buffers that it drives. The clock gate then goes beside the first buffer behind it,
# so that the ICGx1 drives only a short net.
foreach inst [$block getInsts] {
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

puts "leaf nets split: $split"

# BRANCH BALANCE
# Every clock gate's branch and the register tree are brought to the latest branch's mean arrival,
# within half a delay buffer, by delay buffers ahead of the gate or of the register tree's root.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -resistance 0.032 -capacitance 0.21
detailed_placement
estimate_parasitics -placement

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Each branch is a root pin, where delay goes in, and the sinks it clocks.
set branches {}
set register_root [$block findNet [$clock_net getName]_regs]
if {$register_root ne "NULL"} {
    set sinks {}
    foreach net [clock_nets $register_root 0] {
        lappend sinks {*}[sinks_of $net]
    }
    dict set branches register [list [[[$register_root getFirstOutput] getInst] findITerm A] $sinks]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks {}
        foreach net [clock_nets [[$inst getFirstOutput] getNet] 1] {
            lappend sinks {*}[sinks_of $net]
        }
        if {[llength $sinks]} {
            dict set branches [$inst getName] [list [$inst findITerm CLK] $sinks]
        }
    }
}

# A BUFx4 ahead of a gate or a root buffer adds about 22 ps at the slow corner. The target stays
# the latest branch's first mean, so that the branches cannot overtake each other round by round.
set delay_master [$db findMaster [lindex $buffers 0]]
set delay_step 22.0
set delays 0
set target {}
for {set round 0} {$round < 8} {incr round} {
    set means {}
    dict for {name branch} $branches {
        dict set means $name [mean_arrival [lindex $branch 1]]
    }
    if {$target eq {}} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added 0
    dict for {name branch} $branches {
        if {$target - [dict get $means $name] > $delay_step / 2} {
            incr delays
            buffer_pin [lindex $branch 0] $delay_master delay_$delays
            incr added
        }
    }
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}
dict for {name mean} $means {
    puts [format "branch %-50s mean arrival %.1f ps" $name $mean]
}
puts "delay buffers: $delays"
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup > $level_dir/reports/cts_skew.rpt

# SCAN ORDER
# The chains are reordered along the tree's leaves (scan_order.tcl) before hold is repaired.
source flow/scripts/scan_order.tcl
set file [open $level_dir/reports/scan_order.rpt w]
puts $file [join $::scan_order_report \n]
close $file
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold is repaired with margin, since the block's hold reads a few ps worse in flat timing than
# alone. The test controls are freed as in placement, so that the shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
source flow/scripts/hold_repair.tcl
repair_hold -hold_margin $::env(TREE_HOLD_MARGIN) -max_utilization 80 -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $level_dir/cts.odb
write_hold_slacks $level_dir/reports/cts_hold_slack.txt

# REPORTS
set reports $level_dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/cts_hold.rpt
report_clock_skew -setup >> $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_min_period > $reports/cts_period.rpt
set file [open $reports/cts.rpt w]
foreach corner $corners {
    puts $file [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $file [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $file
report_design_area
