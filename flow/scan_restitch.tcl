# Scan chains reordered by leaf clock net, once the tree is built
#
# The chains were stitched by location before the tree existed, so most
# links joined flops on different leaf nets, and each such link needed a
# hold buffer or two in shift (5,015 of 8,879 shard links in run r12).
# Each chain keeps its flops, its scan_in net and its last flop next to its
# scan_out pin. Inside it the flops are grouped by the net on their clock
# pin, groups in the order they first came and flops in their old order, so
# only the links between groups cross leaf nets.

set block [ord::get_db_block]

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Scan flops reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [scan_flop $inst]} {
                lappend found $inst
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set moved 0
set links 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set first [scan_loads [$port getNet]]
    if {[llength $first] != 1} {
        error "scan: scan_in\[$chain\] reaches [llength $first] scan flops"
    }
    set head_net [[[lindex $first 0] findITerm SI] getNet]

    # Trace the chain as stitched
    set members {}
    set inst [lindex $first 0]
    while {$inst ne ""} {
        lappend members $inst
        set next [scan_loads [[$inst findITerm QN] getNet]]
        if {[llength $next] > 1} {
            error "scan: [$inst getName] feeds [llength $next] scan inputs"
        }
        set inst [lindex $next 0]
    }

    # Group by leaf clock net, the last flop's group last
    set last [lindex $members end]
    set last_clock [[$last findITerm CLK] getNet]
    set groups [dict create]
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set last_group [dict get $groups [$last_clock getName]]
    set last_group [concat [lsearch -all -inline -not -exact $last_group $last] [list $last]]
    dict unset groups [$last_clock getName]
    set order {}
    dict for {clock insts} $groups {
        lappend order {*}$insts
    }
    lappend order {*}$last_group

    # Count links across leaf nets, then relink
    set previous ""
    foreach inst $members {
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr crossings_before
        }
        set previous $inst
    }
    set source_net $head_net
    set previous ""
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $source_net} {
            $si disconnect
            $si connect $source_net
            incr moved
        }
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr crossings_after
        }
        incr links
        set source_net [[$inst findITerm QN] getNet]
        set previous $inst
    }
}

# Buffers and inverters left driving nothing
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
puts "scan: $moved of $links scan inputs relinked, links across leaf clock nets $crossings_before before and $crossings_after after, $removed idle buffers removed"
