# CLOCK ECO
# The tree stage times every clock wire with the bank's short clock nets' figures (32 ohm and
# 0.21 fF per um). On run r23's routed top the trunk to the bank pins, straight along the central
# channel on M4 to M6, came out 78 to 83 ps earlier than that estimate, while the top's own sinks came
# out about 20 ps earlier, and its register root wire and west branch, which detour around the
# banks, later. Flat, the banks' registers were then clocked at 407.9 to 459.7 ps against the top's
# 463.3 to 552.0 ps (skew 144.1 ps against the plan's 100 ps), the core request inputs, timed from
# the mean arrival of all sinks, missed hold by up to 30.4 ps at FF, and the u_prc_tag SRAM's clock
# pin came 41 ps before the earliest top flip-flop. The pclk leaf split had hung one copy of a leaf
# buffer for each of seven flip-flops in the north strip on the leaf's input net, which also ran to
# the south mouth: 294 um of wire and 404 to 424 ps of slew at the copies' inputs.
#
# On the routed and extracted database this stage, with the measured arrivals:
# - delays the four banks together by buffers at the input of the trunk's root driver, by what the
#   banks' registers, at the arrival of their pins plus the bank view's clock tree paths, lie earlier
#   than the latest top flip-flop less the skew limit plus the margin, as far as the plan's budget
#   from the clock pin to the bank pins allows;
# - delays every top flip-flop and SRAM together by buffers at the register tree's root where they
#   lie earlier than the banks' latest registers less the skew limit plus the margin;
# - delays each top SRAM clock pin that arrives earlier than the first floor by buffers at its pin;
# - merges the leaf buffers on a net that feeds pclk leaf copies where they stand within 10 um of
#   each other, and gives each group that lies more than 60 um from the net's driver a buffer of its
#   own at the point where the vertical channel meets the central channel;
# - and puts one hold cell before each register or bank input that an input port reaches with less
#   than CLOCK_ECO_HOLD_MARGIN of hold slack at FF.
# Then the changed nets get global routes, and every signal net is routed again in its global route,
# as in the route ECO.
set input_db $::env(LEVEL_DIR)/$::env(CLOCK_ECO_SOURCE).odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set reports $level_dir/reports
source flow/scripts/violations.tcl
source flow/scripts/clock_leaves.tcl
source flow/scripts/eco_figures.tcl
set skew_limit $::env(CLOCK_ECO_SKEW)
set margin $::env(CLOCK_ECO_MARGIN)
set hold_margin $::env(CLOCK_ECO_HOLD_MARGIN)

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/clock_eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/clock_eco_before.spef
}
set figures_before [timing_figures]

# ARRIVALS
# The latest rising arrival of clk at each pin, at the slow corner.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc view_path {text kind} {
    set pattern [string map [list KIND $kind] \
        {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "clock eco: no ${kind}_clock_tree_path in the bank's slow view"
    }
    return $value
}
set view {}
foreach lib $::env(SLOW_MACRO_LIBS) {
    if {[string match *tlb_bank* $lib]} {
        set file [open $lib]
        set view [read $file]
        close $file
    }
}
if {$view eq {}} {
    error "clock eco: no bank view among the macro libraries"
}
set bank_min [view_path $view min]
set bank_max [view_path $view max]
set pclk_insts [dict create]
foreach net [clock_nets [[$block findBTerm pclk] getNet] 1] {
    foreach iterm [sinks_of $net] {
        dict set pclk_insts [[$iterm getInst] getName] 1
    }
}
set bank_clock_pins {}
set flop_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "tlb_bank"} {
        lappend bank_clock_pins [get_pins [$inst getName]/clk]
    } elseif {[string match SDFH* $master] && ![dict exists $pclk_insts [$inst getName]]} {
        lappend flop_pins [get_pins [$inst getName]/CLK]
    } elseif {[string match fakeram* $master]} {
        lappend sram_pins [get_pins [$inst getName]/clk]
    }
}
proc span {pins} {
    set values [lsort -real [lmap pin $pins {arrival $pin}]]
    return [list [lindex $values 0] [lindex $values end]]
}
proc clock_figures {} {
    lassign [span $::flop_pins] top_early top_late
    lassign [span $::bank_clock_pins] pin_early pin_late
    return [list $top_early $top_late [expr {$pin_early + $::bank_min}] [expr {$pin_late + $::bank_max}]]
}
lassign [clock_figures] top_early top_late bank_early bank_late
set floor [expr {$top_late - $skew_limit + $margin}]
puts [format "clock eco: top flip-flops %.1f to %.1f ps, bank registers %.1f to %.1f ps, floor %.1f ps" \
    $top_early $top_late $bank_early $bank_late $floor]
set clock_before [list $top_early $top_late $bank_early $bank_late]

global_route -start_incremental -allow_congestion -congestion_iterations 15
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved [dict create]
set pad_master BUFx4_ASAP7_75t_SL

# BANK TRUNK PADS
set centre [$block findInst clk_trunk_centre]
if {$centre eq "NULL"} {
    error "clock eco: no clk_trunk_centre"
}
lassign [[$centre findITerm A] getAvgXY] found centre_x centre_y
# A new buffer's nets have no parasitics until routed, and the net that it is inserted on loses its
# extracted ones. On the first trial of this stage the pads went in at the centre driver's input, the
# end of the trunk's 177 um root wire, whose delay the timer then lost: the arrivals that stopped the
# pads at +85.5 ps routed at +154 ps. The pads now go in at the root driver's input, beside the clock
# port, where the wire is short; the delay needed is taken before any insertion, and the pads are
# counted by their own cell delays.
proc cell_delay {inst} {
    set name [$inst getName]
    return [expr {[arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]]}]
}
proc pad_before {iterm name} {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $::pad_master -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    return [cell_delay [[[$iterm getNet] getFirstOutput] getInst]]
}
# The pads may not take the bank pins past the plan's insertion budget from the clock pin
# (CLOCK_ECO_INSERTION, less CLOCK_ECO_INSERTION_MARGIN). Insertion counts from the clock pin, so the
# delay of the driver that the constraints put on the port is taken off, as the clock-insertion check
# does: the timer starts the clock at the port itself and puts that delay on the port's net, whose
# first load, the trunk's root driver, stands beside the pin, so its input's arrival is taken off.
# A pad that would pass the bound is made smaller, or taken out if the smallest passes it too.
set port_driver [arrival [get_pins clk_trunk_root/A]]
proc bank_pin_insertion {} {
    return [expr {[lindex [span $::bank_clock_pins] 1] - $::port_driver}]
}
set insertion_before [bank_pin_insertion]
set insertion_room [expr {$::env(CLOCK_ECO_INSERTION) - $::env(CLOCK_ECO_INSERTION_MARGIN) - $insertion_before}]
puts [format "clock eco: bank pins at %.1f ps from the clock pin, %.1f ps of room under the budget" \
    $insertion_before $insertion_room]

set trunk_need [expr {min($floor - $bank_early, $insertion_room)}]
set trunk_pads 0
set trunk_added 0.0
set root_input [[$block findInst clk_trunk_root] findITerm A]
set pad_masters {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
while {$trunk_pads < 8 && $trunk_added < $trunk_need - 5.0} {
    set name clk_trunk_pad_$trunk_pads
    set delay [pad_before $root_input $name]
    set pad [[[$root_input getNet] getFirstOutput] getInst]
    foreach smaller [lrange $pad_masters 1 end] {
        if {$trunk_added + $delay <= $insertion_room} {
            break
        }
        $pad swapMaster [[ord::get_db] findMaster $smaller]
        set delay [cell_delay $pad]
    }
    if {$trunk_added + $delay > $insertion_room} {
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        $root_input disconnect
        $root_input connect $input
        [$pad findITerm A] disconnect
        [$pad findITerm Y] disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        break
    }
    set trunk_added [expr {$trunk_added + $delay}]
    incr trunk_pads
}
set insertion_after [bank_pin_insertion]
puts [format "clock eco: %.1f ps needed at the banks, %d trunk pads of %.1f ps in all, bank pins at %.1f ps" \
    [expr {$floor - $bank_early}] $trunk_pads $trunk_added $insertion_after]
if {$trunk_added < $floor - $bank_early - 5.0} {
    puts [format "clock eco: the insertion budget leaves the banks' registers %.1f ps short of the floor" \
        [expr {$floor - $bank_early - $trunk_added}]]
}

# REGISTER ROOT PADS
# The other way round: where the top's flip-flops lie earlier than the banks' latest registers less
# the skew limit plus the margin, buffers at the input of the register tree's first driver, the load
# of the clock pin's net beside the trunk's, delay every top flip-flop and SRAM together. The route
# ECO's split of a long root wire can bring the top that far ahead.
set root_need [expr {$bank_late + $trunk_added - $skew_limit + $margin - $top_early}]
set root_pads 0
set root_added 0.0
set register_input {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
        set register_input $iterm
    }
}
if {$register_input eq {}} {
    error "clock eco: the clock pin's net drives no register tree"
}
while {$root_pads < 8 && $root_added < $root_need - 5.0} {
    set root_added [expr {$root_added + [pad_before $register_input clk_root_pad_$root_pads]}]
    incr root_pads
}
puts [format "clock eco: %.1f ps needed at the top's flip-flops, %d register root pads of %.1f ps in all" \
    $root_need $root_pads $root_added]
set floor [expr {$top_late + $root_added - $skew_limit + $margin}]

# SRAM CLOCK PADS
# A pad drives the SRAM's clock pin, whose load makes a small buffer slow: a BUFx4 gives about 52 ps
# there and a BUFx16f about 26. Each pad takes the size whose delay lies nearest to what is still
# needed.
set sram_pad_masters {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL}
set sram_pads 0
foreach pin $sram_pins {
    set name [get_full_name $pin]
    set need [expr {$floor - [arrival $pin]}]
    set iterm [sta::sta_to_db_pin $pin]
    set count 0
    set added 0.0
    while {$count < 4 && $added < $need - 5.0} {
        pad_before $iterm clk_sram_pad_$sram_pads
        set pad [[[$iterm getNet] getFirstOutput] getInst]
        set best {}
        foreach master $sram_pad_masters {
            $pad swapMaster [[ord::get_db] findMaster $master]
            set error [expr {abs($need - $added - [cell_delay $pad])}]
            if {$best eq {} || $error < [lindex $best 1]} {
                set best [list $master $error]
            }
        }
        $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set added [expr {$added + [cell_delay $pad]}]
        incr sram_pads
        incr count
    }
    puts [format "clock eco: SRAM clock %s %.1f ps early, %d pads of %.1f ps" $name $need $count $added]
}

# PCLK LEAF COPIES
set junction_x [expr {$centre_x}]
set junction_y [expr {$centre_y}]
set copies [lsort [lmap inst [$block getInsts] {
    expr {[string match clkbuf_split_pclk_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
# The nets that feed the copies, and every leaf buffer on them, the original among the copies.
set feeds [dict create]
foreach name $copies {
    set net [[[$block findInst $name] findITerm A] getNet]
    dict set feeds [$net getName] $net
}
set merged 0
set branch_buffers 0
set group_count 0
dict for {feed_name net} $feeds {
    set groups {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first gx gy
            if {abs($gx - $x) + abs($gy - $y) <= [um 10.0]} {
                lset groups $index end+1 [$inst getName]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [$inst getName] $x $y]
        }
    }
    lassign [[$net getFirstOutput] getAvgXY] found dx dy
    foreach group $groups {
        incr group_count
        set keep [$block findInst [lindex $group 0]]
        set output [[$keep findITerm Y] getNet]
        foreach name [lrange $group 3 end] {
            set copy [$block findInst $name]
            set copy_output [[$copy findITerm Y] getNet]
            foreach iterm [$copy_output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            [$copy findITerm A] disconnect
            [$copy findITerm Y] disconnect
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_output
            incr merged
        }
        lassign [[$keep findITerm A] getAvgXY] found x y
        if {abs($dx - $x) + abs($dy - $y) > [um 60.0]} {
            insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [list [get_pins [$keep getName]/A]] \
                -buffer_name clk_pclk_branch_$branch_buffers -net_name clk_pclk_branch_net_$branch_buffers \
                -location [list [expr {double($junction_x) / $dbu}] [expr {double($junction_y) / $dbu}]]
            incr branch_buffers
        }
        dict set moved [$keep getName] 1
    }
}
puts "clock eco: [llength $copies] pclk leaf copies on [dict size $feeds] nets, $group_count groups, $merged merged, $branch_buffers branch buffers"

# INPUT HOLD
# One hold cell before each register or bank input that an input port reaches with less than
# CLOCK_ECO_HOLD_MARGIN of hold slack at FF, on the timing after the clock edits. The constraints
# time the inputs from the top's mean clock arrival, which lies about 29 ps after the mean of all
# sinks at FF that the block's flat timing takes (r23: -1.6 ps here, -30.4 ps flat).
set hold_master $::env(CLOCK_ECO_HOLD_CELL)
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} {
        lappend data_inputs $port
    }
}
set paths [find_timing_paths -from $data_inputs -path_delay min -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $hold_margin -corner fast]
set hold_cells 0
foreach path $paths {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        error "clock eco: hold endpoint [get_full_name $pin] is not a cell pin"
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $hold_master -load_pins [list $pin] \
        -buffer_name clk_eco_hold_$hold_cells -net_name clk_eco_hold_net_$hold_cells \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr hold_cells
}
puts "clock eco: $hold_cells hold cells on input paths"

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
puts "clock eco: $added cells added, $rerouted nets to route again"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/clock_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $level_dir/clock_eco.odb

# FIGURES ON THE NEW WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/clock_eco_after.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/clock_eco_after.spef
}
set figures_after [timing_figures]
set clock_after [clock_figures]
set extras {}
foreach name {top_flop_early_ps top_flop_late_ps bank_register_early_ps bank_register_late_ps} \
    old $clock_before new $clock_after {
    lappend extras $name [format "%.1f %.1f" $old $new]
}
lappend extras bank_pin_insertion_ps [format "%.1f %.1f" $insertion_before [bank_pin_insertion]] \
    trunk_pads $trunk_pads trunk_pad_ps [format %.1f $trunk_added] \
    register_root_pads $root_pads register_root_pad_ps [format %.1f $root_added] sram_pads $sram_pads pclk_copies_merged $merged \
    pclk_branch_buffers $branch_buffers hold_cells $hold_cells cells_added $added nets_rerouted $rerouted
write_figures $reports/clock_eco.rpt $figures_before $figures_after $extras
report_check_types -max_slew -violators > $reports/clock_eco_slew.rpt
