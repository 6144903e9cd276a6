# Worst setup paths into and out of the shards and edge rates at the shard
# pins, on a placed or routed top database, timed on global-route
# estimates: make LEVEL=bianca_disp level-run RUN_SCRIPT=scripts/pin_paths.tcl
# RUN_DB=DATABASE. Each result line starts with "pins:".

source flow/common.tcl
estimate_parasitics -global_routing

set shard_inputs {}
set shard_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "flow_shard"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isInputSignal]} {
            lappend shard_inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend shard_outputs $pin
        }
    }
}
if {![llength $shard_inputs] || ![llength $shard_outputs]} {
    error "pins: no shard pins found"
}
puts "pins: [llength $shard_inputs] shard inputs, [llength $shard_outputs] shard outputs"

proc worst {label args} {
    foreach corner {SS FF} {
        set path_delay [expr {$corner eq "SS" ? "max" : "min"}]
        with_output_to_variable text {
            report_checks -path_delay $path_delay -scene $corner -format end -digits 1 -group_path_count 1 {*}$args
        }
        if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
            error "pins: no $path_delay path for $label"
        }
        puts [format "pins: %-28s %s %s slack %7.1f ps" $label $corner [expr {$path_delay eq "max" ? "setup" : "hold "}] $slack]
    }
}
worst "into shard inputs" -to $shard_inputs
worst "from shard outputs" -from $shard_outputs
foreach corner {SS FF} {
    puts [format "pins: %-28s %s setup slack %7.1f ps, hold slack %7.1f ps" "all paths" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Edge rates at the shard input pins, at SS
set slews {}
foreach pin $shard_inputs {
    lappend slews [get_property $pin slew_max_rise]
}
set slews [lsort -real $slews]
set count [llength $slews]
set over {}
foreach bound {50 100 200 320} {
    lappend over [format "over %d ps %d" $bound [llength [lmap s $slews { if {$s > $bound} { set s } else continue }]]]
}
puts [format "pins: shard input slew (rise, max): median %.1f ps, largest %.1f ps, %s" \
    [lindex $slews [expr {$count / 2}]] [lindex $slews end] [join $over ", "]]
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set violators [regexp -all -line {VIOLATED} $text]
puts "pins: slew and capacitance limits: $violators pins over them"
