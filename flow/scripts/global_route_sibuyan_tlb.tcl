# TOP REPAIR ON GLOBAL ROUTES
# Sourced by global_route.tcl in place of the bank's repair.
#
# Setup is repaired in func, with both test controls held low as sign-off holds them. With
# test_mode free, the reset bypass hands presetn to the gate that drives apb_pready, and that
# shift-only path was timed against func's 952 ps: on run r08's global route it was -3,665 ps of
# the -3,683 ps of total negative slack that the setup repair worked on.
#
# Hold is repaired with both controls free, so that shift paths get repair too. On r08's global
# route, 1,575 endpoints started within the margin, 344 of them below zero at FF, nearly all on the
# register tree's branches above the banks' north pin edges: clock nets there, routed around the
# congestion at those edges, had twice their estimated load (clkbuf_2_2_0_clk_regs drove 41.8 fF
# against 20.4 fF at the tree, a capture edge 67 ps late). Each hold move reroutes its nets at once,
# about one a second, and r08's repair passed 450 endpoints of its first pass in that time, so the
# passes are bounded here and whatever is left is reported after the stage.
proc repair_on_global_routes {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 15 -cap_margin 10 -max_utilization 80
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 25 -repair_tns 50 -max_iterations 500 -max_utilization 80 \
        -verbose
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes 2 -max_utilization 80 \
        -max_buffer_percent 10 -verbose
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
