set input_db $::env(LEVEL_DIR)/place.odb
source flow/scripts/load.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(PLACE_DONT_USE)]
# CLOCK WIRES
# The tree is sized and timed with the clock wire figures that extraction gave the bank's routed
# tree in run r04 (32 ohm and 0.21 fF per um of estimate), as the bank's is. With M5's figures the
# run from the clock pin to the register root was estimated well and reached the root with 206 ps
# of slew on r08's global route.
proc clock_wire_rc {} {
    set_wire_rc -clock -resistance 0.032 -capacitance 0.21
}
clock_wire_rc
set reports $level_dir/reports

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# MACRO CLOCK PINS
# The banks get a trunk of their own below. The SRAM clock pins are taken off the clock net and hung
# on the register tree afterwards, since the tree builder would clock them well before the flops.
set clock_net [[$block findBTerm clk] getNet]
set bank_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "tlb_bank"} {
        set iterm [$inst findITerm clk]
        lappend bank_pins $iterm
        $iterm disconnect
    } elseif {[string match fakeram* $master]} {
        set iterm [$inst findITerm clk]
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# REGISTER TREE
# Leaves are clustered small, as in the bank. With the default clusters a pclk leaf buffer drove 20
# flip-flops over 30 x 50 um, with 108 ps of clock slew at SS on the placed top of run r07, and in
# run r04 six bank-facing flip-flops had 67 ps at TT, against sign-off's 60 ps.
set buffers $::env(CTS_BUFFERS)
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
    -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -repair_clock_nets -apply_ndr none {*}$::env(CTS_OPTIONS)

source flow/scripts/clock_leaves.tcl

# BRANCH SINKS
# The tree builder hangs a few registers on a branch net, one buffer level above their neighbours:
# in run r10 the port register u_request_issue.entry[0] sat on a branch of the port clock gate's
# subtree and was clocked 80.7 ps before the port registers' mean at SS. Each register on a net
# that also drives tree buffers moves to the leaf below that net whose driver is nearest. The tree
# builder's dummy loads, cells without an output net, stay where it put them, and are no branch.
proc tree_buffers_of {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend buffers $inst
        }
    }
    return $buffers
}
proc rehang_branch_sinks {root} {
    set moved 0
    foreach net [clock_nets $root 1] {
        set sinks {}
        foreach iterm [sinks_of $net] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks] || ![llength [tree_buffers_of $net]]} {
            continue
        }
        set leaves {}
        set queue [list $net]
        while {[llength $queue] > 0} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach buffer [tree_buffers_of $current] {
                set below [[$buffer getFirstOutput] getNet]
                if {[llength [sinks_of $below]]} {
                    lappend leaves $below
                }
                lappend queue $below
            }
        }
        if {![llength $leaves]} {
            continue
        }
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            set best {}
            set best_distance {}
            foreach leaf $leaves {
                lassign [[$leaf getFirstOutput] getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "branch sink %s moved from %s to leaf %s, %.1f um from its driver" \
                [[$iterm getInst] getName] [$net getName] [$best getName] \
                [expr {double($best_distance) / $::dbu}]]
        }
    }
    return $moved
}
set moved 0
foreach root [list $clock_net [[$block findBTerm pclk] getNet]] {
    incr moved [rehang_branch_sinks $root]
}
puts "branch sinks moved to leaves: $moved"

# Each SRAM gets a buffer of the register tree's leaf size beside its clock pin, driven from the net
# that feeds the leaf buffer nearest the pin. It is thus clocked one leaf buffer after that net,
# like the flip-flops, and adds no load to a leaf. Leaves behind a clock gate do not qualify,
# because the SRAMs are not gated.
proc leaf_nets_of {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set feeds 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                    set feeds 1
                }
            }
        }
        if {!$feeds} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaves [leaf_nets_of $clock_net]
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [$driver getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    set leaf [[$best getFirstOutput] getInst]
    set name [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9_]+} $name _ name
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [[$leaf getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock [[$iterm getInst] getName] beside a copy of [$leaf getName], %.1f um away" \
        [expr {double($best_distance) / $dbu}]]
}

# LEAF NETS
# The tree builder bounds a leaf region in sinks, not in size: pclk's 55 flip-flops over 22 x 157 um
# got leaves 79 um tall, with 108 ps of clock slew at SS on r07's placed top. Each leaf buffer moves
# to the centre of its sinks, and a leaf spanning more than 30 um (width plus height) is split among
# copies of its buffer. With the bank's 40 um, r10's routed leaf clkbuf_leaf_8_clk_regs spanned
# 37 um, its driver was legalized 10 um off the centre, and its far flip-flops saw 91.6 ps of clock
# slew at TT, against 60 ps.
set split 0
foreach root [list $clock_net [[$block findBTerm pclk] getNet]] {
    incr split [split_leaves $root 30 clkbuf_split_[$root getName]]
}
puts "leaf nets split: $split"

# LONG BRANCHES
# Above the leaves the tree builder places its buffers on an H-tree's points, not among their loads:
# in run r11's first tree clkbuf_4_1_0_clk_regs drove its leaf buffers over 116 um, and the leaves at
# its far end, in the north-west corner, were clocked 112 ps after it, against 40 ps for a leaf of a
# short branch, 60 registers 57 to 66 ps after the registers' mean of 513.6 ps. Split at 70 um on that
# tree, the registers clocked at 560 ps or later fell from 84 to 11 in the placement estimate. A branch net whose buffer loads span more than span_um (width plus height)
# is split among copies of its driver, on the same input net, each at the centre of its share. Only
# the tree builder's own buffers (clkbuf_*) count, not the banks' trunk, and dummy loads stay put.
proc split_branches {root span_um prefix} {
    set span [expr {$span_um * $::dbu}]
    set split 0
    foreach net [clock_nets $root 0] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set registers 0
        foreach iterm [sinks_of $net] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers} {
            continue
        }
        set points {}
        foreach buffer [tree_buffers_of $net] {
            lassign [[$buffer findITerm A] getAvgXY] found x y
            lappend points [list $x $y [$buffer findITerm A]]
        }
        if {[llength $points] < 2} {
            continue
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        set count [expr {min([llength $points], int(ceil(double($width + $height) / $span)))}]
        if {$count < 2} {
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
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
            puts [format "branch %s: %d loads over %.1f um, share of %d at %.1f, %.1f" [$net getName] \
                [llength $points] [expr {double($width + $height) / $::dbu}] [llength $group] \
                [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        }
    }
    return $split
}
set split 0
foreach root [list $clock_net [[$block findBTerm pclk] getNet]] {
    incr split [split_branches $root 70 clkbuf_branch_[$root getName]]
}
puts "branch nets split: $split"

# CLOCK GATES
# Each gate's subtree root stood at the centre of its flip-flops, far from the gate: on r08's global
# route the ICGx1 of the table caches' entry clock drove 18 fF, with 283 ps of slew and 138 ps of
# delay, and the hold of the scan paths into its flip-flops fell to -103.6 ps. As in the bank, the
# subtree's buffers go to the centre of their loads and each gate beside its first buffer.
place_gate_subtrees

# BANK TRUNK
# The clock pin sits at the west end of the central channel, and the four bank clock pins face the
# channel in pairs, one pair at each bank column's middle. A driver near the port feeds the centre
# of the channel, which feeds one driver under each pair, so the four pins are reached over equal
# lengths.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set channel_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set pin_x {}
foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    lappend pin_x $x
}
set pin_x [lsort -integer -unique $pin_x]
set west_x [lindex $pin_x 0]
set east_x [lindex $pin_x end]
set centre_x [expr {($west_x + $east_x) / 2}]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
    $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] [expr {$y - [$::trunk_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set root_out [trunk_buffer clk_trunk_root [expr {[$port_box xMax] + [um 3.0]}] $channel_y $clock_net]
set centre_out [trunk_buffer clk_trunk_centre $centre_x $channel_y $root_out]
set west_out [trunk_buffer clk_trunk_west $west_x $channel_y $centre_out]
set east_out [trunk_buffer clk_trunk_east $east_x $channel_y $centre_out]
foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [expr {$x == $west_x ? $west_out : $east_out}]
}
detailed_placement

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
clock_wire_rc
estimate_parasitics -placement

# REGISTER TREE PADDING
# The top's flops are clocked as late as the banks' own registers: the trunk's arrival at a bank pin
# plus the middle of the bank's insertion range (its Liberty view's minimum and maximum clock tree
# paths). Delay buffers go in at the root of the register tree, beside the trunk's root, until its
# mean arrival is within 10 ps of that. The trunk's arrival is read again after each buffer: the
# first one takes the long run to the register root off the port's net, which made the trunk 33 ps
# faster in r08's first tree, and the target there was taken before it and from the view's maximum,
# which left the top's flops 65 ps later than the banks' mean.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc view_path {text kind lib} {
    set pattern [string map [list KIND $kind] \
        {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "no ${kind}_clock_tree_path in $lib"
    }
    return $value
}

set bank_insertion {}
foreach lib $::env(SLOW_MACRO_LIBS) {
    if {[string match *tlb_bank* $lib]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set bank_insertion_min [view_path $text min $lib]
        set bank_insertion_max [view_path $text max $lib]
        set bank_insertion [expr {($bank_insertion_min + $bank_insertion_max) / 2.0}]
    }
}
if {$bank_insertion eq {}} {
    error "no bank view among the macro libraries"
}
set bank_clock_pins {}
foreach iterm $bank_pins {
    lappend bank_clock_pins [get_pins [[$iterm getInst] getName]/clk]
}
set flop_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flop_clock_pins [get_pins [$inst getName]/CLK]
    }
}
proc balance_target {} {
    return [expr {[mean_arrival $::bank_clock_pins] + $::bank_insertion}]
}
set pad_master BUFx4_ASAP7_75t_SL
set pads 0
lassign [[[$block findInst clk_trunk_root] findITerm A] getAvgXY] found root_x root_y
while {[mean_arrival $flop_clock_pins] < [balance_target] - 10.0 && $pads < 40} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_trunk_root"} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -buffer_cell $pad_master -load_pins $loads -buffer_name clk_pad_$pads \
        -net_name clk_pad_net_$pads \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
    incr pads
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# GATE BRANCHES
# The tree builder balances a clock gate's branch against the register tree by delay buffers ahead
# of the gate, coarsely: on r16's tree the gates' registers came out at 490 to 551 ps against the
# register tree's 513 ps at SS, and release 1.0's hold census found most of the top's functional
# hold buffers on paths between a gate's registers and the register tree or the SRAMs hung on it.
# Each gate's branch that is early by more than half a BUFx4 (11 ps) against the register tree's
# mean gets a BUFx4 ahead of its gate, round by round. Two ways of treating the late branches were
# tried on r16's placement and dropped: moving a late gate's clock pin one level up the tree loaded
# the upper nets, and the gates' median rose from 513 to 566 ps; taking the tree builder's delay
# buffers out, as the bank does, left the gates with the deepest subtrees (the request port's, 220
# registers, and the invalidation batches', 346 each) 85 to 125 ps after the register tree.
proc gate_branches {} {
    set branches {}
    set gates {}
    foreach net [clock_nets $::clock_net 1] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    # The gates are taken in the order of their names, so that the padding, which judges each gate
    # on the arrivals that the pads before it give, repeats from run to run.
    foreach name [lsort -unique [lmap gate $gates {$gate getName}]] {
        set inst [$::block findInst $name]
        set pins {}
        foreach net [clock_nets [[$inst getFirstOutput] getNet] 1] {
            foreach iterm [sinks_of $net] {
                if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    lappend pins [get_pins [[$iterm getInst] getName]/CLK]
                }
            }
        }
        if {[llength $pins]} {
            lappend branches [list $inst $pins]
        }
    }
    return $branches
}
proc register_tree_pins {} {
    set pins {}
    set root [$::block findNet [$::clock_net getName]_regs]
    if {$root eq "NULL"} {
        error "no register tree root [$::clock_net getName]_regs"
    }
    foreach net [clock_nets $root 0] {
        foreach iterm [sinks_of $net] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins [get_pins [[$iterm getInst] getName]/CLK]
            }
        }
    }
    return $pins
}
set gate_pads 0
set gate_tolerance 11.0
set gate_rounds [expr {$::env(GATE_PADS) ? 6 : 0}]
set register_pins [register_tree_pins]
for {set round 0} {$round < $gate_rounds} {incr round} {
    set target [mean_arrival $register_pins]
    set changed 0
    foreach branch [gate_branches] {
        lassign $branch inst pins
        set mean [mean_arrival $pins]
        set clock_pin [$inst findITerm CLK]
        if {$mean < $target - $gate_tolerance} {
            lassign [$clock_pin getAvgXY] found x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list [get_pins [$inst getName]/CLK]] \
                -buffer_name clk_gatepad_$gate_pads -net_name clk_gatepad_net_$gate_pads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr gate_pads
            incr changed
            puts [format "round %d: gate %s (%d registers) at %.1f ps, target %.1f ps: padded" $round \
                [$inst getName] [llength $pins] $mean $target]
        }
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}
puts "gate branches: $gate_pads pad buffers"
detailed_placement
estimate_parasitics -placement

# EARLY LEAVES
# A leaf whose registers are clocked well before the others gets delay buffers ahead of its driver.
# In run r10 the pclk tree builder's H-tree hung the eleven APB registers in the north strip on a
# branch from the south, behind a 130 um wire, while three other leaves sat beside the pin: pclk's
# registers spread over 97.1 ps of the 100 ps allowed. The clk leaves are held to the mean of the
# registers, which the padding above brought to the banks' own, and pclk's to its latest leaf. A
# leaf more than 40 ps before its target gets one BUFx4 a round, for at most four rounds, until
# it is within 25 ps.
proc leaf_arrivals {root} {
    set leaves {}
    foreach net [clock_nets $root 1] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set pins {}
        foreach iterm [sinks_of $net] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins [get_pins [[$iterm getInst] getName]/CLK]
            }
        }
        if {[llength $pins]} {
            lappend leaves [list [$driver getInst] [mean_arrival $pins] [llength $pins]]
        }
    }
    return $leaves
}
proc pad_early_leaves {root target_of} {
    set pads 0
    for {set round 0} {$round < 4} {incr round} {
        set leaves [leaf_arrivals $root]
        set target [$target_of $leaves]
        set padded 0
        foreach leaf $leaves {
            lassign $leaf inst arrival count
            set early [expr {$arrival < $target - 40.0}]
            set short [expr {[dict exists $::leaf_padded [$inst getName]] && $arrival < $target - 25.0}]
            if {!$early && !$short} {
                continue
            }
            lassign [[$inst findITerm A] getAvgXY] found x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list [get_pins [$inst getName]/A]] \
                -buffer_name clk_leafpad_$::leaf_pads -net_name clk_leafpad_net_$::leaf_pads \
                -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
            dict incr ::leaf_padded [$inst getName]
            incr ::leaf_pads
            incr padded
            puts [format "round %d: leaf %s (%d registers) at %.1f ps, target %.1f ps" $round \
                [$inst getName] $count $arrival $target]
        }
        incr pads $padded
        if {!$padded} {
            break
        }
        estimate_parasitics -placement
    }
    return $pads
}
proc register_mean {leaves} {
    set sum 0.0
    set count 0
    foreach leaf $leaves {
        lassign $leaf inst arrival registers
        set sum [expr {$sum + $arrival * $registers}]
        incr count $registers
    }
    return [expr {$sum / $count}]
}
proc latest_leaf {leaves} {
    return [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
}
set leaf_pads 0
set leaf_padded [dict create]
set clk_leaf_pads [pad_early_leaves $clock_net register_mean]
set pclk_leaf_pads [pad_early_leaves [[$block findBTerm pclk] getNet] latest_leaf]
puts "early leaves padded: clk $clk_leaf_pads buffers, pclk $pclk_leaf_pads buffers"
detailed_placement
estimate_parasitics -placement

set file [open $reports/cts_clock.rpt w]
puts $file [format "bank_pin_arrival_ps %.1f" [mean_arrival $bank_clock_pins]]
puts $file [format "bank_insertion_ps %.1f (%.1f to %.1f)" $bank_insertion $bank_insertion_min \
    $bank_insertion_max]
puts $file [format "target_ps %.1f" [balance_target]]
puts $file [format "flop_mean_arrival_ps %.1f" [mean_arrival $flop_clock_pins]]
puts $file "pad_buffers $pads"
puts $file "leaf_pad_buffers clk $clk_leaf_pads pclk $pclk_leaf_pads"
puts $file "gate_pad_buffers $gate_pads"
foreach root [list $clock_net [[$block findBTerm pclk] getNet]] {
    set arrivals [lmap leaf [leaf_arrivals $root] {lindex $leaf 1}]
    puts $file [format "%s_leaf_mean_arrival_ps min %.1f max %.1f over %d leaves" [$root getName] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
foreach pin $bank_clock_pins {
    puts $file [format "%-12s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $file
report_clock_skew -setup > $reports/cts_skew.rpt

# SCAN ORDER
# The chains are reordered along the tree's leaves (scan_order.tcl) before hold is repaired.
if {$::env(SCAN_ORDER)} {
    source flow/scripts/scan_order.tcl
    set file [open $level_dir/reports/scan_order.rpt w]
    puts $file [join $::scan_order_report \n]
    close $file
    detailed_placement
    estimate_parasitics -placement
}

# REPAIR
# Hold is repaired with margin, and the test controls are freed so that shift paths get repair too.
# The top needs about a third of its cell count in hold buffers here, and a cap of 30% stopped one
# placement's repair at 11,297 buffers and -61.2 ps, so the cap is 40%.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
source flow/scripts/hold_repair.tcl
repair_hold -hold_margin $::env(TREE_HOLD_MARGIN) -max_utilization 80 -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $level_dir/cts.odb
write_hold_slacks $level_dir/reports/cts_hold_slack.txt

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/cts_hold.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
set file [open $reports/cts.rpt w]
foreach corner $corners {
    puts $file [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $file [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $file
report_design_area
