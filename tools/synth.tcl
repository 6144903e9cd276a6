# Synthesis of one level, driven by tools.mk

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# Libraries: the first gives the units, macros go last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay one to one with the RTL so that the sign-off register
# match and the scan swap can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set rtl_options [list -top $::env(SYNTH_TOP)]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/netlist.v
