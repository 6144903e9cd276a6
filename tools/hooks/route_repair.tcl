# laypnr after detailed routing: repair on extracted wires, then its own
# wiring and rule checks (sourced by flow/detail_route.tcl)

repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
check_wiring
detailed_route -check_only -output_drc $::reports/9_droute_drc.rpt
