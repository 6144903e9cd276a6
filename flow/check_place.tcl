# Gate on a placed level

# A query that finds nothing stops the read of the constraints
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
    rename $command plain_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [plain_COMMAND {*}$args]
        if {[llength $found] == 0} {
            error "constraint matches nothing: COMMAND $args"
        }
        return $found
    }]
}

source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
    > $reports/check_setup.rpt
set report [open $reports/check_setup.rpt]
set setup_text [string trim [read $report]]
close $report
if {$setup_text ne ""} {
    lappend faults "constraints: see $reports/check_setup.rpt"
}

# Macros: placed, inside the die, on the grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# Supplies: every pin on a net, and each grid whole (the cells are not
# legal yet, so their rails are judged after detailed placement)
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend faults "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "grid $net: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "check: $fault"
    }
    error "check: [llength $faults] faults"
}
puts "check: $::env(DESIGN_NAME) is constrained, legal and supplied"
