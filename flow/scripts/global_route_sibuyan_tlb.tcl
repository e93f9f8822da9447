# TOP REPAIR ON GLOBAL ROUTES
# Sourced by global_route.tcl in place of the bank's repair.
#
# Setup is repaired in func, with both test controls held low as sign-off holds them. With
# test_mode free, the reset bypass hands presetn to the gate that drives apb_pready, and that
# shift-only path was timed against func's 952 ps: on run r08's global route it was -3,665 ps of
# the -3,683 ps of total negative slack that the setup repair worked on.
proc repair_on_global_routes {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 15 -cap_margin 10 -max_utilization 80
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 25 -repair_tns 50 -max_iterations 500 -max_utilization 80 \
        -verbose
    repair_hold_on_routed_parasitics

    # Legalizing r09's 2,945 hold buffers moved their neighbours, and setup fell from -12.3 ps
    # after its repair to -166.4 ps after the stage (an AOI22x1 left driving 32.5 fF). The cells
    # are legalized here and the design repaired again on the new global routes. Setup repair keeps
    # every buffer, the hold buffers among them.
    global_route -start_incremental {*}$::congestion
    detailed_placement
    global_route -end_incremental {*}$::congestion
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 15 -cap_margin 10 -max_utilization 80
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 25 -repair_tns 50 -max_iterations 300 -max_utilization 80 \
        -skip_buffer_removal -verbose
}

# HOLD
# On r08's global route, 1,575 endpoints started within the hold margin, 344 of them below zero at
# FF, nearly all on the register tree's branches above the banks' north pin edges. Clock nets there
# are routed around the congestion at those edges with twice their estimated load
# (clkbuf_2_2_0_clk_regs drove 41.8 fF against 20.4 fF at the tree, a capture edge 67 ps late).
# Each hold move on global-route parasitics reroutes its nets at once, about 13 endpoints a minute,
# and one pass over 1,574 endpoints would take two hours. Every net therefore keeps its
# global-route parasitics, read back from the estimate's own file, and only the nets that repair
# changes are estimated again, from placement. With the data nets estimated from placement too, the
# long response nets looked 75 ps faster than routed, and hold repair put ten buffers on the
# responses' setup paths (run r09, -439.9 ps after the stage).
proc repair_hold_on_routed_parasitics {} {
    # A bank's scan output drives the next top flip-flop of its chain over up to 40 fF, and the
    # resizer inserts no hold delay at a block's pin: bank_req_set[6] stayed at -63.4 ps through
    # r08's repair. Each such net gets a buffer beside its loads, which hold repair can then delay.
    global_route -start_incremental {*}$::congestion
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffered 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"
                    || ![string match scan_out* [[$iterm getMTerm] getName]]} {
                continue
            }
            set loads {}
            set xs {}
            set ys {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                    lassign [$load getAvgXY] found x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $loads]} {
                continue
            }
            set buffer [odb::dbInst_create $::block $master scan_hop_$buffered]
            set output [odb::dbNet_create $::block scan_hop_net_$buffered]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach load $loads {
                $load disconnect
                $load connect $output
            }
            $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $buffer setPlacementStatus PLACED
            incr buffered
        }
    }
    puts "bank scan outputs buffered: $buffered"
    global_route -end_incremental {*}$::congestion

    # The router follows every change that repair makes and routes the changed nets at the end.
    set prefix $::level_dir/global_route
    estimate_parasitics -global_routing -spef_file $prefix.spef
    global_route -start_incremental {*}$::congestion
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 25 -max_utilization 80 \
        -max_buffer_percent 30 -verbose
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    global_route -end_incremental {*}$::congestion
    estimate_parasitics -global_routing
}
