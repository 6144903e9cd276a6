# Repair after placement: port buffers, electrical limits, then setup

source flow/common.tcl
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
estimate_parasitics -placement

report_stage 5_repair
save_stage 5_repair
