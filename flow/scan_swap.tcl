# Scan flop swap

source flow/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
# Each plain flop becomes the scan flop of its size and flavour under the
# same name, which the sign-off register match relies on. SI stays open
# until the chains are stitched after global placement.
foreach inst [$block getInsts] {
    set plain [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$plain getName] -> size suffix]} continue
    set twin [$db findMaster SDFHx${size}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    $inst setLocation {*}$location
    incr swapped
}
puts "scan: $swapped flops swapped"

report_stage 2_scan
save_stage 2_scan
