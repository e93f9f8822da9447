# Units are ps and fF. The mode comes from sign-off's SIGNOFF_MODE, and the flow times func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set setup_uncertainty 30
set crossing_bound 952

# CLOCKS
create_clock -name clk -period [dict get {func 952 shift 10000} $mode] [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST CONTROLS
# Functional operation holds both test controls low. Shift holds the scan enable and test mode high,
# which opens every clock gate and bypasses the reset synchronizers.
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# PORT ENVIRONMENT
# The clock-insertion check leaves the drivers out, since insertion counts from the clock pin.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CORE, SYNC AND SNOOP PORTS
source /opt/signoff/sdc.tcl
set nest [at_mean_arrival clk]
set core_inputs [get_ports {core_req_valid core_req_op* core_req_walk* core_req_ea* core_req_lpid*
    core_req_pid* core_req_size* core_req_host core_req_entry*}]
set core_outputs [get_ports {core_req_ready core_rsp_* sync_ack}]
set_input_delay {*}$nest -max 340 $core_inputs
set_input_delay {*}$nest -min 0 $core_inputs
set_output_delay {*}$nest -max 340 $core_outputs
set_output_delay {*}$nest -min 0 $core_outputs

set snoop_inputs [get_ports {snp_valid snp_data*}]
set_input_delay {*}$nest -max 520 $snoop_inputs
set_input_delay {*}$nest -min 0 $snoop_inputs
set_output_delay {*}$nest -max 520 [get_ports snp_ready]
set_output_delay {*}$nest -min 0 [get_ports snp_ready]

# APB PORT
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk. The tester drives and samples each chain at half
# its clock period.
for {set chain 0} {$chain < 8} {incr chain} {
    set reference [expr {$chain < 7 ? $nest : $apb}]
    set half_period [expr {[get_property [get_clocks [lindex $reference 1]] period] / 2}]
    set_input_delay {*}$reference -max $half_period [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $half_period [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Both resets are asynchronous at the pins and enter through three-flop synchronizers. A zero
# delay from the own clock only gives each pin a start point. The bound keeps the raw pin's wire
# short, and a hold check against an unrelated edge means nothing.
#
# In shift the test-mode bypass hands both pins straight to the flip-flops' reset inputs, in the
# banks too, and presetn to the gate that drives apb_pready. They are then test data, not
# asynchronous pins: the tester drives them in the window it gives the scan inputs, and that window
# replaces the bound, which would have to cover the whole reset network and the APB port's 4.5 ns
# output budget. Their paths, to apb_pready too, are timed for setup and hold like any other. Run
# r04's flat timing failed the bound by 19.6 ps from rst_n to the bank reset pins and by 3.9 ns to
# apb_pready.
if {$mode eq "shift"} {
    set_input_delay {*}$nest -max [expr {[get_property [get_clocks clk] period] / 2}] \
        [get_ports rst_n]
    set_input_delay {*}$nest -min 0 [get_ports rst_n]
    set_input_delay {*}$apb -max [expr {[get_property [get_clocks pclk] period] / 2}] \
        [get_ports presetn]
    set_input_delay {*}$apb -min 0 [get_ports presetn]
} else {
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock pclk [get_ports presetn]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# CLOCK DOMAIN CROSSINGS
# APB accesses cross by a request and acknowledge handshake through two-flop synchronizers, and
# the data they carry is held until the acknowledge returns. One nest period bounds every crossing
# path in both directions, and hold between unrelated clocks means nothing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
