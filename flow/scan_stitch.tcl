# Scan stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {int(20.0 * $dbu)}]

# Order along a serpentine of 20 um bands, then cut into chains of near
# equal length. SDFH has only QN, so every stage inverts, which the shift
# test allows for.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total == 0} {
    error "scan: no scan flops to stitch"
}

# The RTL drives scan_out low. Its buffer and tie go, and the port takes
# the last QN of its chain.
proc free_output_port {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    $port disconnect
    set driven {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend driven [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
    foreach input $driven {
        if {$input eq "NULL" || [llength [$input getITerms]] != 1} continue
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input
        }
    }
    return $port
}

proc pin_location {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    # Turn the chain so that it ends at the flop nearest its scan_out pin,
    # which keeps the functional path from that flop to the port short
    set members [lmap entry [lrange $flops $first $last] { lindex $entry 2 }]
    lassign [pin_location $block "scan_out\[$chain\]"] pin_x pin_y
    set nearest 0
    set best inf
    set index 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    set members [concat [lrange $members [expr {$nearest + 1}] end] [lrange $members 0 $nearest]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set port [free_output_port $block "scan_out\[$chain\]"]
    $port connect $previous
    lappend lengths [expr {$last - $first + 1}]
}
puts "scan: $total flops in $chains chains of [join $lengths {, }]"
if {[tcl::mathfunc::max {*}$lengths] > $::env(SCAN_CHAIN_LIMIT)} {
    error "scan: a chain is longer than $::env(SCAN_CHAIN_LIMIT) flops"
}
