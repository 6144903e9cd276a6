# Abstract of the routed partition, LEF and one corner's Liberty

source flow/common.tcl
set corner $::env(ABSTRACT_CORNER)
set abstract_dir $::results/abstract
file mkdir $abstract_dir

# Each corner runs in a session of its own, because with several loaded
# every view takes the slow clock-to-output. The SDC is read without its
# driving cells (SDC_NO_DRIVERS), which would add the clock port's driver
# to every arc.
read_spef $::results/final.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $abstract_dir/$::env(DESIGN_NAME)_$corner.lib
# Mean register latency behind the clock pin, which the top's tree needs:
# the Liberty's clock tree paths give only the earliest and latest sinks
set latency [open $abstract_dir/$::env(DESIGN_NAME)_$corner.latency w]
puts $latency [mean_clock_arrival core_clk]
close $latency
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
}
