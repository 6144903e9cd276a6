# Abstract of the placed partition, LEF and one corner's Liberty

source flow/common.tcl
set corner $::env(ABSTRACT_CORNER)
set abstract_dir $::results/abstract
file mkdir $abstract_dir

# Each corner runs in a session of its own, because with several loaded
# every view takes the slow clock-to-output. The SDC is read without its
# driving cells (SDC_NO_DRIVERS), which would add the clock port's driver
# to every arc.
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $abstract_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
}
