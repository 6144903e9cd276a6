# Floorplan and scan targets of a placed level (make check-floorplan)

set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} {
    expr {double($value) / $::dbu}
}

# Settings of the level, as make reads them
set settings {}
set file [open flow/$level.mk]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# Targets
if {$level eq "flow_shard"} {
    set max_layer M6
    set chains 8
} else {
    set max_layer M7
    set chains 4
}
set chain_limit 1500
set halo 2.0

# Routing layers
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq $max_layer}] \
    "signal layers end at [dict get $settings MAX_ROUTING_LAYER] (target $max_layer)"
set high_pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0}] "$high_pins port shapes above $max_layer"

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "flow_shard"} {
    result [expr {abs($utilization - 54.0) <= 4.0}] [format "utilization %.1f%% (target 54%% within 4 points)" $utilization]
} else {
    puts [format "INFO  utilization %.1f%% with the shards counted as macros" $utilization]
}

# Keep-outs: no cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr {int($halo * $dbu) - 1}]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin
            && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "$intruders cells inside the $halo um keep-out of a macro"

# Macro orientation and place
proc macro_names {block master} {
    lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]
}
set die [$block getDieArea]
if {$level eq "flow_shard"} {
    foreach name [macro_names $block fakeram_256x128] orient {MY R0 MY R0} {
        set inst [$block findInst $name]
        set north [expr {[$die yMax] - [[$inst getBBox] yMax] < $dbu}]
        result [expr {[$inst getOrient] eq $orient && $north}] \
            "bank $name is [$inst getOrient] against the north edge (target $orient)"
    }
    foreach name [macro_names $block fakeregfile_64x64] {
        set inst [$block findInst $name]
        set east [expr {[$die xMax] - [[$inst getBBox] xMax] < $dbu}]
        result [expr {[$inst getOrient] eq "R0" && $east}] \
            "park macro $name is [$inst getOrient] against the east edge (target R0)"
    }
} else {
    foreach name [macro_names $block flow_shard] orient {R0 R0 MX MX} {
        set inst [$block findInst $name]
        result [expr {[$inst getOrient] eq $orient}] "shard $name is [$inst getOrient] (target $orient)"
    }
    foreach name [macro_names $block fakeram_256x64] {
        set inst [$block findInst $name]
        set east [expr {[um [[$inst getBBox] xMin]] > [um [$die xMax]] - 42.0}]
        result [expr {[$inst getOrient] eq "R0" && $east}] "program table $name is [$inst getOrient] in the east strip"
    }
}

# Outline and channels
if {$level eq "bianca_disp"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result [expr {$aspect > 1.85 && $aspect < 2.15}] [format "outline %.1f x %.1f um, aspect %.2f (target about 2)" \
        [um [$die dx]] [um [$die dy]] $aspect]
    foreach {west east} {u_shard0 u_shard1 u_shard2 u_shard3} {
        set channel [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
        result [expr {$channel > 0 && $channel <= 12.0}] [format "channel between %s and %s %.3f um (at most 12)" $west $east $channel]
    }
}

# Pin sides
proc pin_side {block port} {
    set die [$block getDieArea]
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set side [pin_side $block $port]
    if {$level eq "flow_shard"} {
        set wanted bottom
    } elseif {$name eq "core_clk"} {
        set wanted bottom
    } elseif {[string match ing* $name] || [string match scan_in* $name] || $name in {scan_en test_mode rst_n}} {
        set wanted left
    } else {
        set wanted right
    }
    if {$side ne $wanted} {
        lappend misplaced "$name ($side)"
    }
}
result [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
if {$level eq "bianca_disp"} {
    set clock_x [um [[[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] xCenter]]
    set gap_west [um [[[$block findInst u_shard2] getBBox] xMax]]
    set gap_east [um [[[$block findInst u_shard3] getBBox] xMin]]
    result [expr {$clock_x > $gap_west && $clock_x < $gap_east}] \
        [format "core_clk at x %.2f um, in the S2-S3 channel (%.2f to %.2f)" $clock_x $gap_west $gap_east]
}

# Scan chains, traced from scan_in to scan_out through buffers and inverters
proc next_scan_input {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}
proc reaches_port {net name} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[$port getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return 0
}
set on_chain {}
set lengths {}
set open_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set flop [next_scan_input $net]] ne ""} {
        if {[dict exists $on_chain [$flop getName]]} break
        dict set on_chain [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        lappend open_ends $chain
    }
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] <= $chain_limit}] \
    "$chains chains of [join $lengths {, }] flops (at most $chain_limit each)"
result [expr {[llength $open_ends] == 0}] "chains not ending on their scan_out: $open_ends"
result [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain"
set allowed [expr {$level eq "bianca_disp" ? 2 : 0}]
result [expr {[llength $plain_flops] == $allowed}] \
    "[llength $plain_flops] flops off the scan chains (the reset synchronizer's $allowed): [lrange $plain_flops 0 3]"

puts "$failures failed"
if {$failures} {
    exit 1
}
