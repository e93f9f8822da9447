set input_db $::env(LEVEL_DIR)/cts.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(PLACE_DONT_USE)]
set reports $level_dir/reports

# LAYERS
# The bank routes on M2 to M6, under the top's M7. The top routes signals up to M7, and M8 and M9
# carry only its supply. The clock stays off M2 and M3, which the cells' pins crowd.
source flow/scripts/routing_layers.tcl

# GLOBAL ROUTE
# A few dozen overflows are left to the detailed router, which clears them by detours. More than
# the limit below stops the stage. They are counted from the router's congestion markers in the
# database, because an incremental route writes no congestion report.
proc check_overflow {} {
    set overflow 0
    foreach category [$::block getMarkerCategories] {
        if {[$category getName] ne "Global route"} {
            continue
        }
        foreach kind [$category getMarkerCategories] {
            foreach marker [$kind getMarkers] {
                if {[regexp {overflow:(\d+)} [$marker getComment] -> count]} {
                    incr overflow $count
                }
            }
        }
    }
    puts "global route overflow: $overflow"
    if {$overflow > $::env(MAX_OVERFLOW)} {
        error "global route left $overflow overflows, over the limit of $::env(MAX_OVERFLOW)"
    }
    return $overflow
}

pin_access
global_route -allow_congestion -congestion_iterations 15 \
    -congestion_report_file $reports/global_route_congestion.rpt -verbose
set overflow_before [check_overflow]
estimate_parasitics -global_routing

source flow/scripts/violations.tcl

proc timing_figures {suffix} {
    set figures {}
    foreach corner $::corners {
        lappend figures [format "%s setup_wns_ps%s %.1f" $corner $suffix \
            [worst_slack -max -corner $corner]]
        lappend figures [format "%s setup_tns_ps%s %.1f" $corner $suffix \
            [total_negative_slack -max -corner $corner]]
        lappend figures [format "%s hold_wns_ps%s %.1f" $corner $suffix \
            [worst_slack -min -corner $corner]]
    }
    foreach check {slew capacitance fanout} {
        lappend figures "${check}_violations$suffix [violations $check]"
    }
    return $figures
}
set figures_before [timing_figures _before_repair]
puts [join $figures_before \n]

# REPAIR
# The clock tree stage repaired on placement estimates, which miss the detours of long nets, so
# drivers are sized and buffered again on the global routes. Every global_route call resets its
# options. An incremental call without -allow_congestion takes the overflows that the first route
# left for its own and reroutes the nets around them up to 31 times, at 50 congestion iterations
# each, which never ended on the bank. Each call here therefore repeats the first one's settings.
set congestion {-allow_congestion -congestion_iterations 15}

# Each change that repair makes is routed again at once, about one move a second on the bank, so
# the moves are bounded. Repair on placement estimates of the changed nets was fast but gave back
# nearly all of its gain once those nets were routed (-548 ps against -566 ps before repair). The
# setup margin covers what legalization and detailed routing took from the bank in run r05: -2.6 ps
# at the end of repair, -27.1 ps after legalization and -47.4 ps routed. The slew margin covers
# the routed bank's 16 pins over the limit, against 8 at global route.
source flow/scripts/hold_repair.tcl
proc repair_on_global_routes {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 15 -cap_margin 10 -max_utilization 80
    repair_timing -setup -setup_margin 25 -repair_tns 50 -max_iterations 500 -max_utilization 80 \
        -verbose
    repair_hold -hold_margin $::env(HOLD_MARGIN) -max_iterations 300 -max_utilization 80 \
        -max_buffer_percent 10 -verbose
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# A level may replace the repair with its own, in a script of its own name.
set level_repair flow/scripts/global_route_$level.tcl
if {[file exists $level_repair]} {
    source $level_repair
}
repair_on_global_routes

# LEGALIZE
# The nets of cells that legalization moves are routed again.
global_route -start_incremental {*}$congestion
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$congestion
set overflow [check_overflow]
estimate_parasitics -global_routing

write_db $level_dir/global_route.odb
write_hold_slacks $level_dir/reports/global_route_hold_slack.txt

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/global_route_electrical.rpt
set file [open $reports/global_route.rpt w]
puts $file [join [timing_figures ""] \n]
puts $file "overflow $overflow"
puts $file [join $figures_before \n]
puts $file "overflow_before_repair $overflow_before"
close $file
report_design_area
