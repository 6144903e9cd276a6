# Clock insertion and skew from the core_clk pin to every flop and macro
# clock pin of both levels, at one corner

source scripts/flat_design.tcl
set ::clock_tree_built 1
read_sdc constraints/bianca_disp_func.sdc
# Insertion is measured without the OCV derates, which the timing checks
# carry on their own
unset_timing_derate
read_parasitics

set insertion_limit 590.0
set skew_limit 100.0

# Sinks: register clock pins, and the memories' clock pins, which the
# register query leaves out
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set sinks [dict values $sinks]

set unclocked 0
set groups {}
foreach pin $sinks {
    set name [get_full_name $pin]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        incr unclocked
        puts "flat clock: no arrival at $name"
        continue
    }
    set level top
    regexp {^(u_shard\d)/} $name -> level
    set kind [expr {[string match fake* [get_property [get_property $pin instance] ref_name]] ? "macro" : "flop"}]
    dict lappend groups "$level $kind" [list $late $name]
}

set all {}
set table [open $::env(FLAT_TABLE) w]
dict for {key entries} $groups {
    foreach entry $entries {
        puts $table "[lindex $entry 1]\t[lindex $entry 0]"
    }
}
close $table
puts [format "flat clock at %s: insertion from core_clk, ps" $corner]
puts [format "%-16s %7s %8s %8s %8s" group sinks min mean max]
foreach key [lsort [dict keys $groups]] {
    set times [lmap entry [dict get $groups $key] { lindex $entry 0 }]
    set all [concat $all [dict get $groups $key]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-16s %7d %8.1f %8.1f %8.1f" $key [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
set sorted [lsort -real -index 0 $all]
lassign [lindex $sorted 0] first first_pin
lassign [lindex $sorted end] last last_pin
set skew [expr {$last - $first}]
puts [format "earliest %.1f ps at %s" $first $first_pin]
puts [format "latest %.1f ps at %s" $last $last_pin]
puts [format "flat clock %s: %d sinks, insertion max %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d unclocked" \
    $corner [llength $all] $last $insertion_limit $skew $skew_limit $unclocked]

if {$unclocked || ![llength $all] || $last > $insertion_limit || $skew > $skew_limit} {
    puts "flat clock $corner: FAIL"
    exit 1
}
puts "flat clock $corner: PASS"
