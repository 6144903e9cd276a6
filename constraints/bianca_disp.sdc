# Bianca-DISP top constraints in ps and fF, shared by the mode files

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# Test controls
if {[info exists test_value]} {
    # scan_en and test_mode are static in each sign-off mode: 0 in func, 1 in shift
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
} else {
    # Left free for synthesis and layout, the test controls only switch in
    # scan shift, whose 10 ns period holds eight functional cycles
    set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]
}

# Scan inputs reach only scan flops' SI pins, in the top and through the
# shards' scan_in pins, and scan_en = 0 deselects those outside shift. Out
# of shift they are timed as in shift, whose 10 ns period holds eight
# functional cycles, and keep their hold check at the launch edge.
if {![info exists test_value] || $test_value == 0} {
    set_multicycle_path -setup 8 -from [get_ports scan_in*]
    set_multicycle_path -hold 7 -from [get_ports scan_in*]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The program-table macros have typical views only, so they carry twice the usual derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port electrical
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress link from the adjacent parser
set ingress_inputs [get_ports {ing*_valid ing*_data*}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports ing*_ready]
set_output_delay {*}$outside -min 0 [get_ports ing*_ready]

# Engine links, reset and test ports
set engine_inputs [get_ports {dsp_crd* tc*_valid tc*_data* wb*_valid wb*_data* rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $port_budget $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set engine_outputs [get_ports {dsp*_valid dsp*_data* tc*_ready wb*_ready scan_out*}]
set_output_delay {*}$outside -max $port_budget $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs
