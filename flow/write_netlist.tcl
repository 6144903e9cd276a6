# Netlist of a saved stage, without the tap cells, for the equivalence check

source flow/common.tcl
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(NETLIST_OUT)
