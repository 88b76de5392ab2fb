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
        set from_register 450
        set from_arbiter 560
        set to_spine 702
        set reset_budget 450
        set scan_budget 620
        set driver BUFx4_ASAP7_75t_L
    }
    shift {
        set core_period 10000
        set core_setup_margin 100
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

# clk_core, from the bank's root clock gate in the top
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files ship one typical view only, so their own delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
if {$mode eq "shift"} {
    # shift loads the chains with every clock gate open and the reset held off
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports rst_core_n]
} elseif {![info exists ::env(SDC_SCAN_FREE)]} {
    # functional mode ties scan enable and test mode low at the tester
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $load [all_outputs]

set core [at_mean_arrival clk_core]

# requests from the spine's delivery register
set request_inputs [get_ports {req_valid req_op* req_size req_index* req_data* req_src* req_ctx*}]
set_input_delay {*}$core -max $from_register $request_inputs
set_input_delay {*}$core -min 0 $request_inputs

# response ready from the spine's arbiter, in the cycle of rsp_valid
set_input_delay {*}$core -max $from_arbiter [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# registered outputs to the spine
set spine_outputs [get_ports {req_ready rsp_valid rsp_data* rsp_last rsp_error rsp_op* rsp_size rsp_src* rsp_ctx* busy}]
set_output_delay {*}$core -max $to_spine $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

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
