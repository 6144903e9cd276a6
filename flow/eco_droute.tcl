# ECO detailed route: the changed nets routed on their new guides, then
# repair on extracted wires for the changed logic alone

source flow/common.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)

proc violations {report} {
    if {![file exists $report]} {
        error "eco_droute: no report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# The guides of the changed nets come from the global route step's
# database. Without them the router would take those nets on no guide,
# so a missing guide stops the step.
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
        incr unguided
    }
}
if {$unguided} {
    error "eco_droute: $unguided nets without wire or guide"
}

# The hook's repair may touch only the change
set changes [read_changes {eco_place eco_repair}]
hold_untouched $changes
detailed_route -output_drc $reports/eco_droute_first_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
set first [violations $reports/eco_droute_first_drc.rpt]
set antennas [check_antennas]

# The hook's repair places its cells among locked start cells
set last $first
lock_held
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
    source $::env(ROUTE_REPAIR_HOOK)
    set last [violations $reports/9_droute_drc.rpt]
}
unlock_held
release_held
puts "eco_droute: $first violations after the route, $antennas antenna violations, $last violations at the end"
if {$last || $antennas} {
    write_db $results/eco_droute_failed.odb
    error "eco_droute: the route is not clean, see eco_droute_failed.odb"
}
save_stage eco_droute
extract_for_timing $results/eco_droute.spef
report_eco_slacks "after detailed route"
report_stage eco_droute
