set input_db $::env(LEVEL_DIR)/route.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(PLACE_DONT_USE)]
set reports $level_dir/reports
source flow/scripts/routing_layers.tcl

# SLEW LIMIT
# The banks' timing views carry no slew limit on their inputs, so the top never repaired the nets
# into the bank pins: in r10's first routed top the shared request data reached u_bank1 with 1.5 ns
# of slew and missed setup by 144 ps in flat timing. Every pin is held to the cells' own 320 ps.
set_max_transition 320 [current_design]
source flow/scripts/violations.tcl

# EXTRACTED PARASITICS
# Every net keeps its extracted parasitics, and only the nets that repair changes are estimated
# again, from placement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/route_repair_before.spef
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $level_dir/route_repair_before.spef
}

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
set figures_before [timing_figures]

# CELLS BEFORE REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The routed top had 121 cell pins over the slew limit, on long nets that detailed routing detoured,
# against 2 at global route. The nets that repair changes are judged on placement estimates, and
# in run r10 the 27 pins left over the limit after the reroute were all on such nets: single
# loads 130 to 200 um from their drivers, between the central channel and the north strip,
# routed on M2 and M3 (46 and 36 ohm per um, against the estimate's 32). A BUFx16f drove one of
# them over 70 um of M2 and 127 um of M3 up the vertical channel, and its load saw 481 ps. The nets
# that repair changes are therefore estimated with M2's resistance and capacitance per um, as if
# routed on it all the way, and slew is repaired to 20% below the limit. Cutting every wire at
# 100 um instead would have buffered 1,387 nets of r10's top, most of them fast on M7, where the
# flat timing had 0.1 ps to spare.
set_wire_rc -signal -resistance 4.62311E-02 -capacitance 1.84542E-01
global_route -start_incremental -allow_congestion -congestion_iterations 15
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 5 -max_utilization 85
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300 -max_utilization 85 \
    -skip_buffer_removal -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/scripts/hold_repair.tcl
repair_hold -hold_margin 5 -setup_margin 5 -max_utilization 85 -max_buffer_percent 2 \
    -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZE
# Cells that repair neither added nor resized are held, so that only the repair's own cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 15

# REROUTE
# The detailed router takes every net from its guides and does not keep the wires of untouched
# nets: with only the changed nets' wires taken up, r10's first repair reached 1.5 million
# violations. All signal wires are therefore taken up, and every net is routed again on its guides.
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
puts "route repair: $rerouted nets to route again"
set top_layer [dict get {tlb_bank M6 sibuyan_tlb M7} $level]
set top_routing_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_routing_level} {
            error "[$net getName] has a global route above $top_layer"
        }
    }
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $level_dir/route_repair.odb

# FIGURES
# Read on the parasitics that repair used, not on the new wires. The final stage extracts those.
set figures_after [timing_figures]
set file [open $reports/route_repair.rpt w]
puts $file [format "%-28s %10s %10s" figure before after]
set names {}
foreach corner $corners {
    lappend names ${corner}_setup_wns_ps ${corner}_setup_tns_ps ${corner}_hold_wns_ps
}
lappend names slew_violations capacitance_violations fanout_violations
foreach name $names before $figures_before after $figures_after {
    if {[string match *_ps $name]} {
        puts $file [format "%-28s %10.1f %10.1f" $name $before $after]
    } else {
        puts $file [format "%-28s %10d %10d" $name $before $after]
    }
}
puts $file "nets_rerouted $rerouted"
close $file
report_design_area
