# ECO global route: new guides for the nets that the change touched, the
# other nets keep their wires

source flow/common.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)

# A net whose pins changed or moved loses its wire, so that the router
# takes it whole
set changes [read_changes {eco_place eco_repair}]
global_route -start_incremental
set destroyed 0
foreach name [dict keys [dict get $changes nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Nets left without a wire or a guide
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
        incr unrouted
    }
}
save_stage eco_groute
puts "eco_groute: [dict size [dict get $changes nets]] changed nets, $destroyed wires destroyed, $unrouted nets without wire or guide"
