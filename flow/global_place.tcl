# Global placement, with the scan chains stitched in between

source flow/common.tcl

global_placement -skip_io -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

set timing_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend timing_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend timing_options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$timing_options
estimate_parasitics -placement

report_stage 4_place
save_stage 4_place
