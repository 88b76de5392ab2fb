source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks and port budgets in ps, as the specification's limits give them
switch $mode {
    func {
        set core_period 909
        set fabric_period 2500
        set core_setup_margin 27
        set fabric_setup_margin 75
        set link_budget 330
        set core_port_budget 410
        set ahb_budget 1300
        set core_other_budget 500
        set fabric_other_budget 1375
        set link_driver BUFx4_ASAP7_75t_L
        set core_port_driver BUFx4_ASAP7_75t_L
        set ahb_driver BUFx2_ASAP7_75t_L
        set other_driver BUFx4_ASAP7_75t_L
        set core_port_load 8.0
    }
    shift {
        set core_period 10000
        set fabric_period 10000
        set core_setup_margin 100
        set fabric_setup_margin 100
        set link_budget 2500
        set core_port_budget 2500
        set ahb_budget 2500
        set core_other_budget 2500
        set fabric_other_budget 2500
        set link_driver BUFx2_ASAP7_75t_L
        set core_port_driver BUFx2_ASAP7_75t_L
        set ahb_driver BUFx2_ASAP7_75t_L
        set other_driver BUFx2_ASAP7_75t_L
        set core_port_load 4.0
    }
    default {
        error "SIGNOFF_MODE $mode is neither func nor shift"
    }
}
set load 4.0
set crossing_bound 900

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup $fabric_setup_margin [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
    # shift loads the chains with every clock gate open and both resets held off
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports rst_core_n]
    set_case_analysis 1 [get_ports rst_fabric_n]
} elseif {![info exists ::env(SDC_SCAN_FREE)]} {
    # functional mode ties scan enable and test mode low at the tester
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ports by interface
set link_inputs [get_ports {link_req_in_valid link_req_in_flit* link_req_out_credit link_rsp_in_valid link_rsp_in_flit* link_rsp_out_credit}]
set link_outputs [get_ports {link_req_out_valid link_req_out_flit* link_req_in_credit link_rsp_out_valid link_rsp_out_flit* link_rsp_in_credit}]
set core_port_inputs [get_ports {core*_req_valid core*_req_op* core*_req_size core*_req_addr* core*_req_data* core*_req_tag* core*_rsp_ready}]
set core_port_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* core*_rsp_tag* core*_rsp_last core*_rsp_error}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]

# scan chains 87:0 run on clk_core, 89:88 on clk_fabric
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 88} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_inputs [concat [get_ports {scan_en test_mode}] [get_ports $core_scan_in]]
set core_scan_outputs [get_ports $core_scan_out]
set fabric_scan_inputs [get_ports {scan_in[88] scan_in[89]}]
set fabric_scan_outputs [get_ports {scan_out[88] scan_out[89]}]

# drivers and loads
set_driving_cell -lib_cell $other_driver -pin Y [get_ports {clk_core clk_fabric rst_core_n rst_fabric_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell $link_driver -pin Y $link_inputs
set_driving_cell -lib_cell $core_port_driver -pin Y $core_port_inputs
set_driving_cell -lib_cell $ahb_driver -pin Y $ahb_inputs
set_load $load $link_outputs
set_load $core_port_load $core_port_outputs
set_load $load [concat $ahb_outputs [get_ports scan_out*]]

set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# router links, west edge
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# core ports, north edge
set_input_delay {*}$core -max $core_port_budget $core_port_inputs
set_input_delay {*}$core -min 0 $core_port_inputs
set_output_delay {*}$core -max $core_port_budget $core_port_outputs
set_output_delay {*}$core -min 0 $core_port_outputs

# AHB-Lite and interrupt on clk_fabric, south edge
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test controls and scan
set_input_delay {*}$core -max $core_other_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $core_other_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $fabric_other_budget $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max $fabric_other_budget $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# The reset pins are asserted asynchronously. Each reaches its reset synchronizer, and rst_core_n also forces
# the core ports' ready and valid low, so both are bounded instead of timed against a clock. The zero input
# delays only mark the pins as constrained. They take no reference pin, so that the bound counts from the pin's
# edge and not from the clock tree's latency.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# rst_fabric_n holds hreadyout high and hresp and irq low while the whole fabric, bus master included, is in
# reset. Their 1.3 ns budget exceeds the bound above, so these three paths are left untimed on purpose.
set_false_path -from [get_ports rst_fabric_n] -to [get_ports {ahb_hreadyout ahb_hresp irq}]

# clk_core and clk_fabric are asynchronous. Every path between them ends on a two-flop synchronizer or on data
# that a synchronized handshake holds still, so each is bounded to one core period instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
