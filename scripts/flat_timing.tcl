# Setup and hold of both levels flat, at one corner in one mode

source scripts/flat_design.tcl
set mode $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc constraints/bianca_disp_$mode.sdc
# The top's constraints derate only its own macros. The shard's macros,
# whose views are typical too, get the same 10% as in the shard's own run.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
read_parasitics

proc worst {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> value]} {
        error "flat: no $side slack"
    }
    return $value
}
proc total {side} {
    with_output_to_variable text { report_tns -$side -digits 1 }
    regexp {([-0-9.]+)\s*$} [string trim $text] -> value
    return $value
}

set setup [worst max]
set setup_total [total max]
set hold [worst min]
set hold_total [total min]

# Worst ends overall, then across the shard boundary, both ways
puts "flat $mode $corner: worst ends"
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}
report_checks -path_delay min -fields {slew cap fanout} -digits 1

set boundary [get_pins -of_objects $shards]
puts "flat $mode $corner: worst paths through a shard pin"
foreach side {max min} {
    report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1
}
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1

puts [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
    puts "flat $mode $corner: FAIL"
    exit 1
}
puts "flat $mode $corner: PASS"
