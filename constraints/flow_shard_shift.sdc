# Flow shard, scan shift at 100 MHz: 40% of the period (4 ns) outside the shard at each port
set core_period 10000
set port_budget 4000
set test_value 1
source [file join [file dirname [info script]] flow_shard.sdc]
