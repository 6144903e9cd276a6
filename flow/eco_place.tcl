# ECO placement: the routed start without fill, with the edit list applied
# and only the new cells placed

source flow/common.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_place: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_place: no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_place: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Edit list. Names hold backslashes and brackets, so each line is split on
# white space and never evaluated.
set new_cells {}
set changed_nets [dict create]
set loaded_nets [dict create]
set dropped_nets [dict create]
set counts [dict create net 0 cell 0 reconnect 0 remove 0 rename 0]
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
        continue
    }
    set kind [lindex $fields 0]
    dict incr counts $kind
    switch -- $kind {
        net {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            if {$net eq "NULL"} {
                error "eco_place: cannot create net [lindex $fields 1]"
            }
            dict set changed_nets [lindex $fields 1] 1
        }
        cell {
            set master [$db findMaster [lindex $fields 2]]
            if {$master eq "NULL"} {
                error "eco_place: no master [lindex $fields 2]"
            }
            set inst [odb::dbInst_create $block $master [lindex $fields 1]]
            if {$inst eq "NULL"} {
                error "eco_place: cannot create [lindex $fields 1]"
            }
            foreach {pin net_name} [lrange $fields 3 end] {
                set iterm [find_iterm $inst $pin]
                $iterm connect [find_net $net_name]
                dict set changed_nets $net_name 1
                if {[$iterm isInputSignal]} {
                    dict set loaded_nets $net_name 1
                }
            }
            lappend new_cells $inst
        }
        reconnect {
            lassign $fields _ inst_name pin old_name new_name
            set iterm [find_iterm [find_inst $inst_name] $pin]
            set old [$iterm getNet]
            if {$old eq "NULL" || [$old getName] ne $old_name} {
                error "eco_place: $inst_name/$pin is not on $old_name"
            }
            $iterm disconnect
            $iterm connect [find_net $new_name]
            dict set changed_nets $old_name 1
            dict set changed_nets $new_name 1
            dict set loaded_nets $new_name 1
        }
        remove {
            set inst [find_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$iterm isSpecial]} {
                    dict set dropped_nets [$net getName] 1
                }
            }
            odb::dbInst_destroy $inst
        }
        rename {
            [find_inst [lindex $fields 1]] rename [lindex $fields 2]
        }
        default {
            error "eco_place: cannot read the edit line: $line"
        }
    }
}
close $edits

# Nets left with no pin go with their wires
set removed_nets 0
foreach name [dict keys $dropped_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
        dict unset changed_nets $name
    } elseif {$net ne "NULL"} {
        dict set changed_nets $name 1
    }
}
global_connect

# Each new cell starts at the mean of what it connects to, new cells
# included once they have a place. Nets of many pins (reset, enables) are
# left out of the mean, since they pull every cell to the middle.
proc terminal_points {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > 40} {
            continue
        }
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
                continue
            }
            lappend points [dict get $placed [$other_inst getName]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set placed [dict create]
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set core [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set points [terminal_points $inst $placed]
        if {![llength $points]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set placed [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}
set unplaced 0
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        incr unplaced
        dict set placed [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Only the new cells move
set fixed [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set fixed [$inst getName] [$inst getLocation]
    }
}
legalize_new_cells $fixed

# Nets and cells that the later steps route and may repair
set changes [open $results/eco_place.changes w]
puts $changes "# ECO changes of eco_place, generated by flow/eco_place.tcl"
foreach inst $new_cells {
    puts $changes "cell [$inst getName]"
}
foreach name [dict keys $changed_nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts $changes "net $name"
    }
}
# Gates that drive a start net with new loads may need a larger size
foreach name [dict keys $loaded_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] && ![dict exists $new_names [$inst getName]] && ![$master isBlock]
                && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            puts $changes "driver [$inst getName]"
        }
    }
}
close $changes

save_stage eco_place
puts "eco_place: [dict get $counts cell] cells and [dict get $counts net] nets added, [dict get $counts reconnect] pins\
reconnected, [dict get $counts remove] cells and $removed_nets nets removed, [dict get $counts rename] registers renamed, [dict size $changed_nets] nets changed,\
$unplaced new cells without a connection to place by"
