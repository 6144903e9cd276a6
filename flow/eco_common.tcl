# Procedures shared by the ECO steps

# Cells and nets named in the change lists of the given steps
proc read_changes {steps} {
    set changes [dict create cells [dict create] nets [dict create] drivers [dict create]]
    foreach step $steps {
        set file [open $::results/$step.changes]
        while {[gets $file line] >= 0} {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] != 2} {
                continue
            }
            lassign $fields kind name
            if {$kind eq "cell"} {
                dict set changes cells $name 1
            } elseif {$kind eq "net"} {
                dict set changes nets $name 1
            } elseif {$kind eq "driver"} {
                dict set changes drivers $name 1
            }
        }
        close $file
    }
    return $changes
}

# dont_touch on every cell and net outside the changes, so that repair
# works on the change alone. The gates that drive start nets with new
# loads stay free too, since such a net may need a stronger driver. Marks
# that were there before (the clock tree) are kept apart, so that
# release_held leaves them.
proc hold_untouched {changes} {
    set ::held_cells {}
    set ::marked_cells {}
    set ::held_nets {}
    set block [ord::get_db_block]
    set free [dict merge [dict get $changes cells] [dict get $changes drivers]]
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} {
            continue
        }
        if {[$inst isDoNotTouch]} {
            lappend ::marked_cells $inst
        } else {
            $inst setDoNotTouch 1
            lappend ::held_cells $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changes nets [$net getName]] || [$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        lappend ::held_nets $net
    }
    return [list [llength $::held_cells] [llength $::held_nets]]
}

# Held cells locked too, for steps that place cells of their own, and
# the cells that were marked before (the clock tree), which a repair
# that touches the tree could otherwise move
proc lock_held {} {
    set ::locked_cells {}
    foreach inst [concat $::held_cells $::marked_cells] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_cells $inst
        }
    }
}

proc unlock_held {} {
    foreach inst $::locked_cells {
        $inst setPlacementStatus PLACED
    }
    set ::locked_cells {}
}

proc release_held {} {
    foreach inst $::held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
    set ::held_cells {}
    set ::marked_cells {}
    set ::held_nets {}
}

# Legal places for new and resized cells. Every start cell is locked while
# the legalizer runs and set back to PLACED after it, and the step fails if
# one of them moved.
proc legalize_new_cells {fixed} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $fixed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $fixed $name] && [dict get $fixed $name] ne [$inst getLocation]} {
            puts "moved: $name [[$inst getMaster] getName] [$inst getPlacementStatus] from [dict get $fixed $name] to [$inst getLocation]"
            incr moved
        }
    }
    check_placement -verbose
    if {$moved} {
        error "[info script]: $moved start cells moved"
    }
}

proc report_eco_slacks {label} {
    set line "eco slacks $label:"
    foreach corner $::corners {
        append line [format " %s setup %.1f hold %.1f," $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts "[string trimright $line ,] ps"
}
