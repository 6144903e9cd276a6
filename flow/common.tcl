# Set-up shared by every layout stage

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}

# Design, from the stage before or from the netlist
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
# The platform gives M8 and M9 no resistance, which stops drop analysis on
# the top mesh, so the extraction rules' values are set here
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)
if {[[ord::get_db_block] getRows] ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc report_stage {name} {
    set file $::reports/$name.rpt
    report_worst_slack -max -digits 3 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
}
