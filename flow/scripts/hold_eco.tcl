# HOLD ECO
# The clock ECO changes clock arrivals, and its own timing after its edits lacks the parasitics of
# the nets that it cut. On its routed database in run r24 the pclk registers behind the merged
# northern leaf launched before u_apb_regs' held registers were clocked, and hold missed by up to
# 7.1 ps at FF. This stage extracts the clock ECO's routes, repairs hold at every endpoint below
# HOLD_ECO_MARGIN at FF with the flow's hold repair (delay cells where HOLD_CELL_SETUP_MARGIN of
# setup slack stays, then buffers), and routes every signal net again in its global route.
set input_db $::env(LEVEL_DIR)/$::env(HOLD_ECO_SOURCE).odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set reports $level_dir/reports
source flow/scripts/violations.tcl
source flow/scripts/eco_figures.tcl
source flow/scripts/hold_repair.tcl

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
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin 5 -max_utilization 85 -max_buffer_percent 2 \
    -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZE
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
    [list hold_cells_added $added nets_rerouted $rerouted]
report_check_types -max_slew -violators > $reports/hold_eco_slew.rpt
