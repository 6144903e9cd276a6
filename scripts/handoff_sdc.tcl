# Hand-off SDC of one routed level, mode and corner, with its port delays as numbers

namespace eval handoff {
    variable sdc_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
        set_sense set_clock_gating_check set_ideal_network set_ideal_latency
        set_ideal_transition set_case_analysis set_logic_zero set_logic_one set_logic_dc
        set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
        set_data_check set_max_time_borrow set_min_pulse_width group_path
        set_timing_derate set_operating_conditions set_wire_load_model set_wire_load_mode
        set_driving_cell set_drive set_input_transition set_load set_fanout_load
        set_port_fanout_number set_max_transition set_max_capacitance set_max_fanout
        set_input_delay set_output_delay
    }
    variable query_commands {get_ports get_pins get_clocks get_cells get_lib_cells all_inputs all_outputs}
    variable queries {}
    variable recorded {}
    variable sdc_dir ""
}

# Level and views
proc handoff::load_level {} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_LEVEL)
}

# Mean clock arrival: the clock pins of the rising-edge registers, each
# midway between its early and late arrival. Macros (by cell name), clock
# gates and dividers, which drive a clock of their own, are left out.
proc handoff::mean_arrival {clock skip} {
    set total 0.0
    set count 0
    set missing {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $skip} continue
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $out is_clock]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\([string map {. \\.} $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend missing [get_full_name $pin]
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {[llength $missing]} {
        error "handoff: no arrival of $clock at [llength $missing] register clock pins, first [lindex $missing 0]"
    }
    if {!$count} {
        error "handoff: no register clocked by $clock"
    }
    return [list [expr {$total / $count}] $count]
}

# Recording. Each query remembers the objects it returned, so that a
# constraint can be written with the query that named its objects. Only
# queries and constraints of the project's own SDC files are kept, since
# the arrival helper that they source makes a few of its own.
proc handoff::caller {} {
    variable sdc_commands
    variable query_commands
    set wrapped [concat $sdc_commands $query_commands]
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame proc]} {
            set name [dict get $frame proc]
            if {[string match ::handoff::* $name] || [namespace tail $name] in $wrapped} continue
        }
        return $frame
    }
    return {}
}

proc handoff::query {name words} {
    variable queries
    set objects [::sta::$name {*}$words]
    if {$objects ne "" && ![dict exists $queries $objects] && [own_caller]} {
        dict set queries $objects [list $name {*}$words]
    }
    return $objects
}

proc handoff::own_caller {} {
    variable sdc_dir
    set frame [caller]
    expr {![dict exists $frame file] || [file dirname [file normalize [dict get $frame file]]] eq $sdc_dir}
}

proc handoff::constraint {name words} {
    variable recorded
    if {[own_caller]} {
        set frame [caller]
        set place {}
        if {[dict exists $frame file]} {
            set place [list [file normalize [dict get $frame file]] [dict get $frame line]]
        }
        lappend recorded [list $name $words $place]
    }
    return [::sta::$name {*}$words]
}

proc handoff::record_start {sdc} {
    variable sdc_dir [file dirname [file normalize $sdc]]
    variable sdc_commands
    variable query_commands
    set sdc_commands [lmap name $sdc_commands { expr {[llength [info commands ::sta::$name]] ? $name : [continue]} }]
    foreach name $query_commands {
        rename ::$name {}
        proc ::$name {args} "::handoff::query $name \$args"
    }
    foreach name $sdc_commands {
        rename ::$name {}
        proc ::$name {args} "::handoff::constraint $name \$args"
    }
}

proc handoff::record_stop {} {
    variable sdc_commands
    variable query_commands
    foreach name [concat $query_commands $sdc_commands] {
        rename ::$name {}
        namespace eval :: [list namespace import ::sta::$name]
    }
}

# The comment block above a constraint in its file, past the lines of code
# between them, or empty where a blank line comes first
proc handoff::comment_above {place} {
    variable files
    if {![llength $place]} {
        return {}
    }
    lassign $place file line
    if {![info exists files($file)]} {
        set stream [open $file]
        set files($file) [split [read $stream] \n]
        close $stream
    }
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $files($file) $index]]
        if {[string match #* $text]} {
            set comment [linsert $comment 0 $text]
        } elseif {[llength $comment] || $text eq ""} {
            break
        }
    }
    return $comment
}

# One word of a constraint: a query for objects, or the value as it is
proc handoff::word {value} {
    variable queries
    if {[dict exists $queries $value]} {
        return "\[[dict get $queries $value]\]"
    }
    if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $value]} {
        error "handoff: cannot name the objects '[string range $value 0 60]' by a query"
    }
    return [list $value]
}

# A port delay against the reference register becomes a number against
# the clock edge, counted from the mean arrival in place of the register.
# An input delay is the mean plus the budget. An output delay is the budget
# less the mean, because it counts back from the outside register's edge.
proc handoff::port_delay {name words means} {
    set options {}
    set values {}
    set clock ""
    set referenced 0
    for {set index 0} {$index < [llength $words]} {incr index} {
        set value [lindex $words $index]
        switch -- $value {
            -clock {
                set clock [lindex $words [incr index]]
                lappend options -clock [word $clock]
            }
            -reference_pin {
                incr index
                set referenced 1
            }
            default {
                if {[string match -* $value] && ![string is double -strict $value]} {
                    lappend options $value
                } else {
                    lappend values $value
                }
            }
        }
    }
    if {[llength $values] != 2} {
        error "handoff: cannot read $name $words"
    }
    lassign $values delay objects
    if {$referenced} {
        set mean [lindex [dict get $means $clock] 0]
        set delay [expr {$name eq "set_input_delay" ? $mean + $delay : $delay - $mean}]
        set delay [format %.3f $delay]
    }
    return [join [list $name {*}$options $delay [word $objects]]]
}

if {[info exists ::handoff_procs_only]} {
    return
}

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
handoff::load_level
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
handoff::record_start $sdc
read_sdc $sdc
handoff::record_stop
# The SPEF again, because a load set after the first arrival query does not
# reach the timer's reduced nets until then
read_spef $::env(HANDOFF_SPEF)

# Mean arrival of every clock that a port delay counts from
set means {}
foreach entry $handoff::recorded {
    lassign $entry name words
    if {$name in {set_input_delay set_output_delay} && "-reference_pin" in $words} {
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        if {![dict exists $means $clock]} {
            dict set means $clock [handoff::mean_arrival $clock $::env(HANDOFF_MACROS)]
        }
    }
}
if {![dict size $means]} {
    error "handoff: $sdc sets no port delay against a reference register"
}
if {[llength [info commands mean_clock_arrival]]} {
    dict for {clock entry} $means {
        puts [format "handoff: mean arrival of %s %.3f ps here, %.3f ps by the constraints' own helper" \
            $clock [lindex $entry 0] [mean_clock_arrival $clock]]
    }
}

set out [open $::env(HANDOFF_OUT).new w]
puts $out "# $level hand-off constraints, mode $mode, corner $corner, in ps and fF"
puts $out "# Written by scripts/handoff_sdc.tcl from [file tail $sdc] on the routed layout"
puts $out "# $::env(HANDOFF_LAYOUT) at $corner, with the SPEF [file tail $::env(HANDOFF_SPEF)] (md5 $::env(HANDOFF_SPEF_SUM))."
dict for {clock entry} $means {
    lassign $entry mean count
    puts $out [format "# Mean arrival of %s: %.3f ps at %d register clock pins" $clock $mean $count]
}
puts $out "# (rising-edge registers, midway between early and late; macros, clock gates"
puts $out "# and dividers left out). Input delays are the mean plus the port budget,"
puts $out "# output delays the budget less the mean."

set last_comment {}
foreach entry $handoff::recorded {
    lassign $entry name words place
    set comment [handoff::comment_above $place]
    if {[llength $comment] && $comment ne $last_comment} {
        puts $out ""
        puts $out [join $comment \n]
        set last_comment $comment
    }
    if {$name in {set_input_delay set_output_delay}} {
        puts $out [handoff::port_delay $name $words $means]
    } else {
        puts $out [join [list $name {*}[lmap value $words { handoff::word $value }]]]
    }
}
close $out
file rename -force $::env(HANDOFF_OUT).new $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT), [llength $handoff::recorded] constraints"
