set input_db $::env(LEVEL_DIR)/global_route.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set reports $level_dir/reports

# DETAILED ROUTE
# The top's global router has M8 in its range at no capacity (see routing_layers.tcl), and the
# detailed router stops on a guide outside its own range. No signal may use M8, so a guide there
# stops the stage here, before routing.
set top_layer [dict get {tlb_bank M6 sibuyan_tlb M7} $level]
set top_routing_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_nets {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_routing_level} {
            lappend high_nets [$net getName]
            break
        }
    }
}
if {[llength $high_nets] > 0} {
    error "[llength $high_nets] nets have global routes above $top_layer: [lrange $high_nets 0 19]"
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# SRAM PIN EDGES
# The SRAMs' M4 pins stand at every track along their west edge, over an obstruction of M1 to M4.
# One run's router dropped a pin's route to M2 right at that edge, 13 nm from the obstruction, and
# kept the spacing violation through all its iterations. M2 and M3 are kept 0.2 um clear of the
# pin edge during routing, so that each pin's M4 leaves the edge before it turns down.
set keepouts {}
set keepout_width [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set edge [list [expr {[$box xMin] - $keepout_width}] [$box xMin]]
        } else {
            set edge [list [$box xMax] [expr {[$box xMax] + $keepout_width}]]
        }
        foreach layer {M2 M3} {
            lappend keepouts [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
                [lindex $edge 0] [$box yMin] [lindex $edge 1] [$box yMax]]
        }
    }
}
detailed_route -output_drc $reports/detail_route_drc.rpt -save_guide_updates -verbose 1
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_db $level_dir/route.odb
report_design_area
