source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock and port budgets in ps, derived from the top's in doc/constraints.rst
switch $mode {
    func {
        set core_period 909
        set core_setup_margin 27
        set link_budget 375
        set from_register 450
        set from_arbiter 560
        set to_spine 600
        set reset_budget 450
        set scan_budget 620
        set driver BUFx4_ASAP7_75t_L
    }
    shift {
        set core_period 10000
        set core_setup_margin 100
        set link_budget 3000
        set from_register 3000
        set from_arbiter 3000
        set to_spine 3000
        set reset_budget 3000
        set scan_budget 3000
        set driver BUFx2_ASAP7_75t_L
    }
    default {
        error "SIGNOFF_MODE $mode is neither func nor shift"
    }
}
set load 4.0
set reset_bound 675

# clk_core, free-running
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files ship one typical view only, so their own delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# test controls
if {$mode eq "shift"} {
    # shift loads the chains with every clock gate open and both resets held off
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports rst_core_n]
    set_case_analysis 1 [get_ports rst_core_async_n]
} elseif {![info exists ::env(SDC_SCAN_FREE)]} {
    # functional mode ties scan enable and test mode low at the tester
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $load [all_outputs]

set core [at_mean_arrival clk_core]

# router links
set link_inputs [get_ports {link_req_in_valid link_req_in_flit* link_req_out_credit link_rsp_in_valid link_rsp_in_flit* link_rsp_out_credit}]
set link_outputs [get_ports {link_req_out_valid link_req_out_flit* link_req_in_credit link_rsp_out_valid link_rsp_out_flit* link_rsp_in_credit}]
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# remote requests and fences from the request crossbar
set outbound_inputs [get_ports {out_req_valid out_req_op* out_req_size out_req_port out_req_tag* out_req_dest* out_req_offset* out_req_data*}]
set_input_delay {*}$core -max $from_arbiter $outbound_inputs
set_input_delay {*}$core -min 0 $outbound_inputs

# network requests to the request crossbar
set_input_delay {*}$core -max $from_arbiter [get_ports net_req_ready]
set_input_delay {*}$core -min 0 [get_ports net_req_ready]

# bank responses to network requests, from the response crossbar
set response_inputs [get_ports {net_rsp_valid net_rsp_data* net_rsp_last net_rsp_error net_rsp_op* net_rsp_size net_rsp_ctx*}]
set_input_delay {*}$core -max $from_arbiter $response_inputs
set_input_delay {*}$core -min 0 $response_inputs

# remote responses and fence answers to the core ports
set_input_delay {*}$core -max $from_arbiter [get_ports {port0_rsp_ready port1_rsp_ready}]
set_input_delay {*}$core -min 0 [get_ports {port0_rsp_ready port1_rsp_ready}]

# registered outputs to the spine: handshakes, packets, counts and events
set spine_outputs [get_ports {out_req_ready net_req_valid net_req_op* net_req_size net_req_offset* net_req_data* net_req_ctx* net_rsp_ready
    port*_rsp_valid port*_rsp_data* port*_rsp_tag* port*_rsp_last port*_rsp_error port*_rsp_line
    pending* in_req_count* in_rsp_count* out_req_count* evt_*}]
set_output_delay {*}$core -max $to_spine $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# OWNER_MAP coordinates, static between writes
set_input_delay {*}$core -max $from_register [get_ports {own_x* own_y*}]
set_input_delay {*}$core -min 0 [get_ports {own_x* own_y*}]

# synchronized reset from the spine's synchronizer, and the test controls
# The test controls hold still in functional mode, where sign-off holds them by case analysis, so
# their functional budget only steers the flow's repair. At the tile pins' 620 ps it spent 2% of
# the bank's area on the 5,608 loads of scan_en for a path that never switches in that mode.
set control_inputs [get_ports {rst_core_n scan_en test_mode}]
set_input_delay {*}$core -max $reset_budget $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# scan chains, straight from and to the tile's pins and their 500 ps
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The raw core reset pin only forces the link valid and credit outputs low. It is asynchronous, so the
# path is bounded (300 ps inside, behind the 375 ps link budget) instead of timed against clk_core. The
# zero input delay only marks the pin as constrained. It takes no reference pin, so that the bound counts from
# the pin's edge and not from the clock tree's latency.
set_input_delay -clock clk_core 0 [get_ports rst_core_async_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_core_async_n]
set_false_path -hold -from [get_ports rst_core_async_n]
