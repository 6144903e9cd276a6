# Flow shard for synthesis and layout: functional timing with the test
# controls left free, so that shift paths get hold repair too
set core_period 1176
set port_budget 765
source [file join [file dirname [info script]] flow_shard.sdc]
