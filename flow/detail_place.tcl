# Detailed placement

source flow/common.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 6_dplace
save_stage 6_dplace
