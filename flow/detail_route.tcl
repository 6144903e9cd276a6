# Detailed route, then repair on extracted wires

source flow/common.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)

# The guides come from a fresh global route, since the database keeps none
global_route
detailed_route -output_drc $reports/9_droute_first_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
extract_for_timing $results/9_droute.spef
report_stage 9_droute_first

# Repair on extracted wires and the router's own checks, by the tool's hook
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
    source $::env(ROUTE_REPAIR_HOOK)
}
save_stage 9_droute
extract_for_timing $results/9_droute.spef
report_stage 9_droute
