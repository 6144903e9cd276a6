# Read-back of a hand-off SDC, timed again beside the project's own SDC

set ::handoff_procs_only 1
source scripts/handoff_sdc.tcl

set kind $::env(HANDOFF_CHECK_KIND)
set sdc $::env(HANDOFF_CHECK_SDC)
set label $::env(HANDOFF_CHECK_LABEL)
set tolerance $::env(HANDOFF_TOLERANCE)

proc fail {message} {
    puts "handoff check $::label: FAIL $message"
    exit 1
}

proc last_number {text what} {
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
        fail "no $what in '[string trim $text]'"
    }
    return $value
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Hand-off SDC as written: numbers only, and no file of the sign-off
# command
if {$kind eq "handoff"} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    foreach pattern {{^\s*source\M} {-reference_pin} {at_mean_arrival} {mean_clock_arrival} {/opt/signoff}} {
        if {[regexp -line -- $pattern $text found]} {
            fail "$sdc holds '[string trim $found]'"
        }
    }
    if {![regexp -line {^# Mean arrival of (\S+): (-?[0-9.]+) ps} $text -> clock written_mean]} {
        fail "$sdc has no mean arrival in its header"
    }
    foreach command {set_input_delay set_output_delay} {
        if {![regexp -line "^$command -clock \\S+ -max -?\[0-9.\]+ " $text]} {
            fail "$sdc has no $command -max as a number"
        }
    }
}

# Level, with the SPEF read before the SDC, so that an arrival asked for
# while it is read sees the routed wires, and again after it for the loads
handoff::load_level
read_spef $::env(HANDOFF_SPEF)

# The kit's clock gate gives its rising edge on an arc without a condition,
# beside conditional falling ones. With scan_en at 1 this timer takes one of
# those conditions as true and drops the rising arc, so that every gated
# register would see the falling edge alone. The gates' SE pins are left
# unknown instead, in both sessions alike and before the SDC, whose
# reference register is chosen while it is read.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)

# Slack: worst overall, worst between registers, and at every port
set figures {}
with_output_to_variable text {report_worst_slack -max -digits 3}
dict set figures worst_setup [last_number $text "worst setup"]
with_output_to_variable text {report_worst_slack -min -digits 3}
dict set figures worst_hold [last_number $text "worst hold"]
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach side {max min} name {internal_setup internal_hold} {
    with_output_to_variable text [list report_checks -path_delay $side -from $starts -to $ends -format slack_only -digits 3]
    dict set figures $name [last_number $text $name]
}
set ports {}
foreach direction {input output} objects [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $objects {
        dict set ports [get_full_name $port] [list $direction [get_property $port slack_max] [get_property $port slack_min]]
    }
}
dict set figures ports $ports

if {$kind eq "handoff"} {
    lassign [handoff::mean_arrival $clock $::env(HANDOFF_MACROS)] own_mean count
    dict set figures clock $clock
    dict set figures written_mean $written_mean
    dict set figures own_mean $own_mean
    set out [open $::env(HANDOFF_CHECK_FIGURES) w]
    puts $out $figures
    close $out
    puts [format "handoff check %s: hand-off SDC timed, setup %.1f ps, hold %.1f ps, mean %.3f ps written, %.3f ps here" \
        $label [dict get $figures worst_setup] [dict get $figures worst_hold] $written_mean $own_mean]
    exit 0
}

# Project's SDC: its reference register and that register's arrivals
set stream [open $::env(HANDOFF_CHECK_FIGURES)]
set handoff [read $stream]
close $stream
set clock [dict get $handoff clock]
set mean [dict get $handoff written_mean]
set written [file join [file dirname $::env(HANDOFF_CHECK_FIGURES)] [file rootname [file tail $::env(HANDOFF_CHECK_FIGURES)]]_project.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
close $stream
if {[llength $references] != 1} {
    fail "the project's SDC has [llength $references] reference pins, where the comparison needs one"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference
with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no arrival of $clock at the reference pin $reference"
}

# The project's port delays count from the reference register, which the
# timer takes at its late arrival for setup and its early arrival for hold.
# Each port's slack therefore moves from the hand-off SDC's by exactly that
# register's offset from the mean, and paths between registers keep theirs.
set late_offset [expr {$late - $mean}]
set early_offset [expr {$early - $mean}]
set expected [dict create \
    input,max [expr {-$late_offset}] input,min $early_offset \
    output,max $late_offset output,min [expr {-$early_offset}]]

set problems {}
set worst_residual 0.0
set worst_place ""
set compared 0
dict for {port entry} [dict get $figures ports] {
    lassign $entry direction project_max project_min
    if {![dict exists $handoff ports $port]} {
        lappend problems "$port is missing from the hand-off session"
        continue
    }
    lassign [dict get $handoff ports $port] - handoff_max handoff_min
    foreach side {max min} project_value [list $project_max $project_min] handoff_value [list $handoff_max $handoff_min] {
        if {![finite $project_value] || ![finite $handoff_value]} {
            if {[finite $project_value] != [finite $handoff_value]} {
                lappend problems "$port $side: $handoff_value with the hand-off SDC, $project_value with the project's"
            }
            continue
        }
        set residual [expr {$project_value - $handoff_value - [dict get $expected $direction,$side]}]
        incr compared
        if {abs($residual) > abs($worst_residual)} {
            set worst_residual $residual
            set worst_place "$port $side"
        }
    }
}
if {$compared == 0} {
    lappend problems "no port slack to compare"
}
if {abs($worst_residual) > $tolerance} {
    lappend problems [format "port slack off by %.3f ps at %s beyond the reference offset" $worst_residual $worst_place]
}
foreach name {internal_setup internal_hold} {
    set difference [expr {[dict get $figures $name] - [dict get $handoff $name]}]
    if {abs($difference) > $tolerance} {
        lappend problems [format "%s differs by %.3f ps" $name $difference]
    }
}
set mean_difference [expr {[dict get $handoff own_mean] - $mean}]
if {abs($mean_difference) > $tolerance} {
    lappend problems [format "the mean arrival here is %.3f ps, the SDC's %.3f ps" [dict get $handoff own_mean] $mean]
}

set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set row [list $label \
    [format %.1f [dict get $handoff worst_setup]] [format %.1f [dict get $figures worst_setup]] \
    [format %.1f [dict get $handoff worst_hold]] [format %.1f [dict get $figures worst_hold]] \
    [format %.1f [dict get $handoff internal_setup]] [format %.1f [dict get $figures internal_setup]] \
    [format %.1f [dict get $handoff internal_hold]] [format %.1f [dict get $figures internal_hold]] \
    [format %.3f $mean] [format %.1f $early_offset] [format %.1f $late_offset] \
    [format %.3f $worst_residual] $compared $verdict]
set out [open $::env(HANDOFF_CHECK_ROW) w]
puts $out [join $row \t]
close $out
puts "handoff check $label: reference pin $reference, [format {early %.3f late %.3f ps} $early $late] against the mean of [format %.3f $mean] ps"
puts [format "handoff check %s: setup %.1f / %.1f ps, hold %.1f / %.1f ps (hand-off / project), between registers setup %.1f / %.1f, hold %.1f / %.1f" \
    $label {*}[lrange $row 1 8]]
puts [format "handoff check %s: %d port slacks, largest residual %.3f ps%s" $label $compared $worst_residual \
    [expr {$worst_place eq "" ? "" : " at $worst_place"}]]
foreach problem [lrange $problems 0 9] {
    puts "handoff check $label: $problem"
}
if {[llength $problems]} {
    fail [format "%d %s above" [llength $problems] [expr {[llength $problems] == 1 ? "difference" : "differences"}]]
}
puts "handoff check $label: PASS"
