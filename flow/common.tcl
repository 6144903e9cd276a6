# Set-up shared by every layout stage

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
# From the clock tree on, every stage times SS and FF together. A block's
# views are named by corner, so its SS file names the others.
set corners {}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        set block_libs [string map [list _SS.lib _$corner.lib] $::env(BLOCK_LIBS)]
        foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIBS) $block_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
        read_liberty $lib
    }
}

# Design, from the stage before or from the netlist
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
# The platform gives M8 and M9 no resistance, which stops drop analysis on
# the top mesh, so the extraction rules' values are set here
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)
if {[[ord::get_db_block] getRows] ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Clock network: every buffer, inverter and clock gate reached from the
# core_clk port. Repair after the tree is kept off these cells, because
# setup repair otherwise moved whole regions' clocks by up to 50 ps each
# way (the east strip late, the west strip early) to borrow time, which
# broke the skew that both levels are balanced to.
proc clock_cells {} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm core_clk] getNet]]
    set seen {}
    set cells {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
            if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
            dict set seen [$inst getName] 1
            lappend cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $cells
}
proc hold_clock_tree {} {
    foreach inst [clock_cells] {
        $inst setDoNotTouch 1
    }
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    hold_clock_tree
}

# Parasitics of the routed wires, handed to the timer through a SPEF
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc report_stage {name} {
    set file $::reports/$name.rpt
    report_worst_slack -max -digits 3 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 3 >> $file
    foreach corner $::corners {
        set out [open $file a]
        puts $out "corner $corner"
        close $out
        report_checks -path_delay max -corner $corner -format slack_only >> $file
        report_checks -path_delay min -corner $corner -format slack_only >> $file
    }
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
}
