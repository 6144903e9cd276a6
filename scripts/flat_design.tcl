# Both routed levels as one flat design at one corner, with their parasitics

set corner $::env(FLAT_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach file [list $::env(TOP_NETLIST) $::env(SHARD_NETLIST)] {
    if {![file readable $file]} {
        error "flat: cannot read $file"
    }
    read_verilog $file
}
link_design -hier bianca_disp

set shards [get_cells -filter "is_hierarchical == 1" *]
if {[llength $shards] != 4} {
    error "flat: found [llength $shards] shard instances, not 4"
}
# Each shard instance takes the shard's own parasitics. They are read again
# after the constraints, whose output loads would otherwise be timed wrongly.
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach shard $::shards {
        read_spef -path [get_full_name $shard] $::env(SHARD_SPEF)
    }
}
read_parasitics
