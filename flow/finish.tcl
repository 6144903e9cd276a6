# Filler cells, final database, netlist and parasitics

source flow/common.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
    source $::env(ROUTE_CHECK_HOOK)
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/final.v

extract_for_timing $results/final.spef
report_stage 10_final
