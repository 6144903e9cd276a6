# Flow shard, functional mode: 65% of the period (765 ps) outside the shard at each port
set core_period 1176
set port_budget 765
set test_value 0
source [file join [file dirname [info script]] flow_shard.sdc]
