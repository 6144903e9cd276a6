# Clock tree, then repair of setup and hold at SS and FF

source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tree builder would give the memories a macro tree of their own, clocked
# apart from the flops around them. Their clock pins come off the clock net
# here and are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Clock gates in the fast flavour: their enable setup is 20 ps shorter than
# the first flavour's, and an enable that comes from a port, as the result
# FIFO's pop does, closes only with it
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock: $gates clock gates now $::env(CLOCK_GATE_CELL)"

# Estimates for clock wires on M5, where the tree is routed, instead of the
# platform's average of all layers
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)

# Trunk at the top: core_clk enters on the south edge in the channel between
# the south shards. One buffer beside the pin sharpens the edge from the
# port, and a second in the middle of the spine, straight above, takes the
# clock up the channel. The tree is built below the second.
set clock_port [$block findBTerm core_clk]
set shards [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "flow_shard"} continue
    set inst
}]
set trunk {}
if {[llength $shards]} {
    set spine_bottom 0
    set spine_top [[$block getDieArea] yMax]
    foreach inst $shards {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
    lassign [pin_center $clock_port] pin_x pin_y
    set trunk_x [expr {double($pin_x) / $dbu}]
    set spine_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
    set entry_y [expr {double($pin_y) / $dbu + 2.0}]
    foreach {name y} [list clock_spine $spine_y clock_entry $entry_y] {
        set net [get_nets [[$clock_port getNet] getName]]
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net $net \
            -location [list $trunk_x $y] -buffer_name $name -net_name $name]
        lappend trunk [get_full_name $buffer]
        puts [format "clock: trunk buffer %s at %.2f %.2f um" [get_full_name $buffer] $trunk_x $y]
    }
    detailed_placement
    set_dont_touch [get_cells $trunk]
}

clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    {*}$::env(CTS_TOOL_ARGS)
if {[llength $trunk]} {
    unset_dont_touch [get_cells $trunk]
}
source flow/scan_restitch.tcl

# Shards: each shard's registers follow its clock pin by the shard's own
# mean latency, which the tree builder does not know. It balances the pin
# against the latest sink in the shard's Liberty, so a few buffers in front
# of each pin bring the shard's mean onto the top's.
if {[llength $shards]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
    set block_lib [lindex $::env(BLOCK_LIBS) 0]
    set latency_file [open [file rootname $block_lib].latency]
    set shard_latency [string trim [read $latency_file]]
    close $latency_file
    set top_mean [mean_clock_arrival core_clk SS]
    foreach inst $shards {
        set pin [get_pins [$inst getName]/core_clk]
        lassign [pin_center [$inst findITerm core_clk]] x y
        for {set added 0} {$added < 6} {incr added} {
            with_output_to_variable text { report_arrival -scene SS -digits 1 $pin }
            regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
            set short [expr {$top_mean - ($early + $late) / 2 - $shard_latency}]
            if {$short < $::env(CLOCK_DELAY_STEP) / 2.0} break
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_delay -net_name clock_delay
            estimate_parasitics -placement
        }
        puts [format "clock: %s pin %.1f ps short of the top's mean of %.1f ps after %d delay buffers" \
            [$inst getName] $short $top_mean $added]
    }
}

# Ungated part of the tree: the nets reached from the clock root through
# buffers and inverters alone
set root [$clock_port getNet]
set ungated [list $root]
set queue [list $root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $ungated} {
                lappend ungated [$out getNet]
                lappend queue [$out getNet]
            }
        }
    }
}
# Constraints again with the tree in place, so that port delays follow the
# mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set target [mean_clock_arrival core_clk SS]

proc late_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text { report_arrival -scene SS -digits 1 $pin }
    if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Each memory gets a buffer of its own, fed from the wire of the ungated
# tree that brings it in nearest the mean register arrival, counting the
# buffer and about 0.6 ps for each micron of the buffer's wire, and a little
# against long wires for their slew. The buffer stands at the feed and
# drives the wire to the memory, so that the feed net takes one more input
# and no wire: at the top, four program tables fed from one trunk net with
# their wires on it once made the whole east strip 100 ps late.
set buffer_delay 25.0
set wire_delay 0.6

# At the top the memories' routed wires still came out faster than the M5
# estimate below, by about 25 ps more than the registers' wires (run r29:
# program tables 18 to 34 ps before the registers' mean, the earliest sinks
# of the flat tree). CLOCK_MACRO_LATE moves their aim after the mean.
set macro_target $target
if {[info exists ::env(CLOCK_MACRO_LATE)] && $::env(CLOCK_MACRO_LATE) ne ""} {
    set macro_target [expr {$target + $::env(CLOCK_MACRO_LATE)}]
}

# The estimator times the memories' clock wires at the signal layers'
# average, about twice what they get once routed on M5 and M6 (88 against
# 46 ps over 98 um in a shard of run r10), which left every memory 40 to
# 60 ps early after routing. They are timed as M5 wires while their feeds
# are chosen, and the platform's values come back before repair.
set_wire_rc -signal -layer M5
estimate_parasitics -placement
set candidates {}
foreach net [lrange $ungated 1 end] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [late_arrival $driver]
    if {$arrival eq "" || $arrival > $macro_target} continue
    set places {}
    foreach iterm [$net getITerms] {
        lappend places [pin_center $iterm]
    }
    lappend candidates $net $arrival $places
}
if {![llength $candidates]} {
    error "clock: no tree wire early enough for the mean arrival of $target ps"
}

set macro_pins {}
foreach {iterm old_net} $macro_clocks {
    dict lappend macro_pins [$iterm getInst] $iterm
}

# The feed is chosen twice: the second time each memory's estimate is
# corrected by what the first buffer actually gave
proc choose_feed {x y offset} {
    global candidates buffer_delay wire_delay macro_target dbu
    set best {}
    set best_error inf
    foreach {net arrival places} $candidates {
        foreach place $places {
            lassign $place feed_x feed_y
            set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
            set predicted [expr {$arrival + $buffer_delay + $wire_delay * $distance + $offset}]
            set error [expr {abs($predicted - $macro_target) + 0.5 * $distance}]
            if {$error < $best_error} {
                set best [list $net $predicted $distance $feed_x $feed_y]
                set best_error $error
            }
        }
    }
    return $best
}
proc feed_location {feed_x feed_y} {
    list [expr {double($feed_x) / $::dbu}] [expr {double($feed_y) / $::dbu}]
}

set macro_buffers {}
dict for {inst iterms} $macro_pins {
    lassign [pin_center [lindex $iterms 0]] x y
    lassign [choose_feed $x $y 0.0] net predicted distance feed_x feed_y
    set pins {}
    foreach iterm $iterms {
        $iterm connect $net
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_MACRO_BUFFER) -load_pins $pins \
        -location [feed_location $feed_x $feed_y] -buffer_name clock_macro -net_name clock_macro]
    dict set macro_buffers $inst [list [$block findInst [get_full_name $buffer]] $predicted]
}
estimate_parasitics -placement

dict for {inst entry} $macro_buffers {
    lassign $entry buffer predicted
    set iterm [lindex [dict get $macro_pins $inst] 0]
    set offset [expr {[late_arrival $iterm] - $predicted}]
    lassign [pin_center $iterm] x y
    lassign [choose_feed $x $y $offset] net predicted distance feed_x feed_y
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[lmap value [list $feed_x $feed_y] { expr {int($value)} }]
    puts [format "clock: %s fed from %s, %.1f um away, expected at %.1f ps against a mean of %.1f ps" \
        [$inst getName] [$net getName] $distance $predicted $target]
}
estimate_parasitics -placement
foreach {iterm old_net} $macro_clocks {
    puts [format "clock: %s/%s arrives at %s ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [late_arrival $iterm]]
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair at both corners, with the tree held as built
hold_clock_tree
report_clock_skew -digits 1 > $reports/7_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/7_cts_skew.rpt

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
# Every input port needs hold delay against registers clocked after the
# mean, so the top takes more buffers than the default cap allows
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 >> $reports/7_cts_skew.rpt
report_stage 7_cts
save_stage 7_cts
