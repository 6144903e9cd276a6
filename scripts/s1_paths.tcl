# Setup paths around S1 of the routed shard, and the fill of the forwarding column

foreach name {S1_LAYOUT S1_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "s1: $name is not set"
    }
}
set layout $::env(S1_LAYOUT)
set corner [expr {[info exists ::env(S1_CORNER)] ? $::env(S1_CORNER) : "SS"}]
set def_file $layout/final.def
set spef_file $layout/final.spef
foreach file [list $def_file $spef_file] {
    if {![file readable $file]} {
        error "s1: cannot read $file"
    }
}

# Views and design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne "flow_shard"} {
    error "s1: $def_file holds [$block getName], not flow_shard"
}
set dbu [$block getDbUnitsPerMicron]

# Sign-off constraints of func mode, on the routed parasitics
set ::clock_tree_built 1
read_sdc constraints/flow_shard_func.sdc
read_spef $spef_file

# Drivers without parasitics may only be outputs that drive nothing
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "s1: no parasitic annotation report"
}
set loaded 0
set listed 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} continue
    incr listed
    set inst [$block findInst [file dirname $pin]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm eq "NULL"} {
        error "s1: cannot find the unannotated driver $pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
    }
}
if {$listed != $unannotated} {
    error "s1: $unannotated drivers without parasitics, but $listed listed"
}
if {$loaded} {
    error "s1: $loaded drivers with loads have no parasitics in $spef_file"
}

set out [open $::env(S1_REPORT) w]
proc note {text} {
    puts $::out $text
    puts $text
}
note "S1 paths of $def_file at $corner, constraints/flow_shard_func.sdc, parasitics $spef_file"
note "drivers without parasitics: $unannotated, none of them with a load"

# Path groups
proc cells_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            error "s1: no cell matches $pattern"
        }
        lappend found {*}$cells
    }
    return $found
}
proc pins_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            error "s1: no pin matches $pattern"
        }
        lappend found {*}$pins
    }
    return $found
}

set banks [cells_of {g_bank*.u_bank.u_macro}]
set buffer_entries [cells_of {g_bank*.u_sched.g_entry*.data* g_bank*.u_sched.forward_row* g_bank*.u_sched.count*}]
set merge_registers [cells_of {u_wb_merge?.*$_*}]
set chain_copies [cells_of {u_chain.g_entry*.copy*}]
set contexts [pins_of {s1_context0*/D s1_context1*/D}]
set entry_data [pins_of {g_bank*.u_sched.g_entry*.data*/D}]
note [format "groups: %d bank macros, %d write-buffer registers, %d write-back registers, %d chain copy registers, %d S1 context D pins, %d write-buffer entry D pins" \
    [llength $banks] [llength $buffer_entries] [llength $merge_registers] [llength $chain_copies] [llength $contexts] [llength $entry_data]]

# Worst path of one group: the path in full, then its stages summed up.
# An input pin's delay is its wire, an output pin's the cell before it.
proc worst_path {label from to} {
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -format full -fields {input_pin} -digits 1
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
        error "s1: no path for $label"
    }
    set section launch
    set cells {}
    set wire_total 0.0
    set values [dict create]
    foreach line [split $text \n] {
        if {$section eq "launch" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
            dict set values arrival $time
            set section capture
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock network delay} $line -> delay time]} {
            dict set values ${section}_clock $delay
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)} $line -> delay time what]} {
            dict set values $what $delay
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+data required time} $line -> time]} {
            dict set values required $time
            continue
        }
        if {$section ne "launch" || ![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            continue
        }
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
            error "s1: $label names a pin $pin that the design lacks"
        }
        if {[get_property $object direction] eq "output"} {
            lappend cells [list $delay [file dirname $pin] $cell]
        } else {
            set wire_total [expr {$wire_total + $delay}]
        }
    }
    foreach key {arrival required launch_clock capture_clock {library setup time}} {
        if {![dict exists $values $key]} {
            error "s1: the path of $label has no $key line"
        }
    }
    if {![llength $cells]} {
        error "s1: the path of $label has no cell stage"
    }
    set first [lindex $cells 0]
    set rest [lrange $cells 1 end]
    set logic_total 0.0
    set logic_count 0
    set repeater_total 0.0
    set repeater_count 0
    foreach stage $rest {
        if {[regexp {^(BUF|INV|HB)} [lindex $stage 2]]} {
            set repeater_total [expr {$repeater_total + [lindex $stage 0]}]
            incr repeater_count
        } else {
            set logic_total [expr {$logic_total + [lindex $stage 0]}]
            incr logic_count
        }
    }
    set largest [lrange [lsort -real -decreasing -index 0 $rest] 0 3]
    set start_inst [$::block findInst $start]
    set end_inst [$::block findInst $end]
    set span ""
    if {$start_inst ne "NULL" && $end_inst ne "NULL"} {
        lassign [$start_inst getLocation] x1 y1
        lassign [$end_inst getLocation] x2 y2
        set span [format "from (%.1f, %.1f) to (%.1f, %.1f) um" [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}] \
            [expr {double($x2) / $::dbu}] [expr {double($y2) / $::dbu}]]
    }
    note ""
    note "== $label: slack $slack ps ($state)"
    note "start $start"
    note "end   $end"
    if {$span ne ""} {
        note "place $span"
    }
    note [format "launch clock %.1f ps, start %s (%s) %.1f ps, logic %d cells %.1f ps, repeaters %d %.1f ps, wire %.1f ps, arrival %s ps" \
        [dict get $values launch_clock] [lindex $first 1] [lindex $first 2] [lindex $first 0] \
        $logic_count $logic_total $repeater_count $repeater_total $wire_total [dict get $values arrival]]
    set optional [lmap key {{clock uncertainty} {clock reconvergence pessimism}} {
        expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}
    }]
    note [format "capture clock %.1f ps, uncertainty %.1f ps, pessimism removed %.1f ps, setup %.1f ps, required %s ps" \
        [dict get $values capture_clock] {*}$optional [dict get $values {library setup time}] [dict get $values required]]
    note "largest stages after the start: [join [lmap stage $largest { format {%s %s (%s)} [lindex $stage 0] [lindex $stage 1] [lindex $stage 2] }] {, }]"
    lappend ::summary [list $label $slack $start $end]
    puts $::out "\n$text"
    with_output_to_variable ends {
        report_checks -path_delay max -from $from -to $to -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    }
    puts $::out $ends
    return $slack
}

set summary {}
set slacks {}
lappend slacks [worst_path "(a) bank read data to the S1 context registers" $banks $contexts]
lappend slacks [worst_path "(b) write-buffer entries to the S1 context registers" $buffer_entries $contexts]
lappend slacks [worst_path "(c) write-back registers through the copy lookup to the write-buffer entries" $merge_registers $entry_data]
lappend slacks [worst_path "(c2) chain copy registers to the write-buffer entries" $chain_copies $entry_data]
# ECO 1's path, which the frozen shard does not have: S1_ECO=1 asks for it
if {[info exists ::env(S1_ECO)] && $::env(S1_ECO)} {
    lappend slacks [worst_path "(d) write-back registers to the S1 context registers (ECO 1's path)" $merge_registers $contexts]
}

# Forwarding column: from the east edge of the west bank pair to the west
# edge of the east pair, cells clipped to it, over its rows less taps
set bank_boxes [lsort -integer -index 0 [lmap inst $banks {
    set box [[$block findInst [get_full_name $inst]] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set column_left [lindex $bank_boxes 1 2]
set column_right [lindex $bank_boxes 2 0]
set bank_bottom [lindex [lsort -integer [lmap box $bank_boxes { lindex $box 1 }]] 0]
set bank_top [lindex [lsort -integer -decreasing [lmap box $bank_boxes { lindex $box 3 }]] 0]
set die [$block getDieArea]

proc overlap {low1 high1 low2 high2} {
    expr {max(0, min($high1, $high2) - max($low1, $low2))}
}

# Bands: the strip under the banks, then four along the banks
set bands [list [list [$die yMin] $bank_bottom "under the banks"]]
set step [expr {($bank_top - $bank_bottom) / 4}]
for {set band 0} {$band < 4} {incr band} {
    set low [expr {$bank_bottom + $band * $step}]
    set high [expr {$band == 3 ? [$die yMax] : $low + $step}]
    lappend bands [list $low $high "beside the banks, band [expr {$band + 1}] from the south"]
}
lappend bands [list [$die yMin] [$die yMax] "whole column"]

proc column_area {x1 y1 x2 y2} {
    set rows 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([overlap [$box xMin] [$box xMax] $x1 $x2]) * [overlap [$box yMin] [$box yMax] $y1 $y2]}]
    }
    set cells 0
    set taps 0
    set count 0
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP)} $name]} continue
        set box [$inst getBBox]
        set area [expr {double([overlap [$box xMin] [$box xMax] $x1 $x2]) * [overlap [$box yMin] [$box yMax] $y1 $y2]}]
        if {$area <= 0} continue
        if {[string match TAPCELL* $name]} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    list $rows $taps $cells $count
}

note ""
note [format "== forwarding column, x %.2f to %.2f um (%.2f um wide), banks from y %.2f to %.2f um" \
    [expr {double($column_left) / $dbu}] [expr {double($column_right) / $dbu}] \
    [expr {double($column_right - $column_left) / $dbu}] [expr {double($bank_bottom) / $dbu}] [expr {double($bank_top) / $dbu}]]
note [format "%-44s %15s %10s %10s %10s %8s %8s" band "y (um)" "rows um2" "taps um2" "cells um2" cells density]
foreach band $bands {
    lassign $band low high label
    lassign [column_area $column_left $low $column_right $high] rows taps cells count
    set free [expr {$rows - $taps}]
    if {$free <= 0} {
        error "s1: no free row area in the forwarding column band $label"
    }
    note [format "%-44s %7.2f-%-7.2f %10.1f %10.1f %10.1f %8d %7.1f%%" $label \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {$rows / $dbu / $dbu}] \
        [expr {$taps / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] $count [expr {100.0 * $cells / $free}]]
}
lassign [column_area [$die xMin] [$die yMin] [$die xMax] [$die yMax]] rows taps cells count
note [format "%-44s %15s %10.1f %10.1f %10.1f %8d %7.1f%%" "whole shard, for comparison" "" \
    [expr {$rows / $dbu / $dbu}] [expr {$taps / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] $count \
    [expr {100.0 * $cells / ($rows - $taps)}]]

note ""
note [format "%-78s %9s  %s" path "slack ps" "start, end"]
foreach entry $summary {
    lassign $entry label slack start end
    note [format "%-78s %9s  %s, %s" $label $slack $start $end]
}

close $out
puts "s1: report in $::env(S1_REPORT); worst slacks [join $slacks { / }] ps"
