# laypnr settings of the top level (sourced by flow/floorplan_top.tcl; the
# database keeps them for every later stage).
#
# Without the sign-off aim, laypnr's repairs still cure nets that switching
# neighbours could throw: inputs of blocks and wires over hardened blocks get
# buffers for sharper edges (RSZ-9972). The sign-off times without
# crosstalk and no limit asks for these edges, so the cures are turned off;
# repair_design still buffers every net that breaks a slew, capacitance or
# fanout limit.
set_signoff_parts -noise_cures 0
