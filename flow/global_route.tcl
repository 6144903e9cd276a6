# Global route, repair on its wires, and an incremental route of the changes

source flow/common.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_groute_first

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_final.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_stage 8_groute
save_stage 8_groute
