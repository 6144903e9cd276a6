# laypnr on the final database: its own wiring and rule checks (sourced by
# flow/finish.tcl)

check_wiring
detailed_route -check_only -output_drc $::reports/10_final_drc.rpt
