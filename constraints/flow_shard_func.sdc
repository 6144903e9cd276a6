# Flow shard, functional mode: 35% of the period at each port
set core_period 1176
set port_budget 765
set test_value 0
source [file join [file dirname [info script]] flow_shard.sdc]
