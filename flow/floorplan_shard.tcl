# Flow shard floorplan

source flow/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measured area, with each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set master [$db findMaster SDFHx${size}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set shard_area [expr {$cell_area + $macro_area}]

# Outline, fixed at RTL freeze. It was sized for 54% utilization of the
# netlist of that day with the top's 2:1 die and the 10.8 um strap pitch
# in mind (see the specification, section Floorplan), and the top and the
# port budgets are built around it.
set width $::env(SHARD_WIDTH)
set height $::env(SHARD_HEIGHT)
set row_height 0.27
set site_width 0.054
puts [format "shard: cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * $shard_area / ($width * ($height - 2 * $row_height))}]]

# The rows stop one row short of the south and north edges. With rails on
# the die edge, pdngen ran the M5 straps 23 nm past it to enclose their
# vias, and the abstract's obstructions then reached over the pins into
# the top's spine, where the router could not reach them cleanly.
set edge $row_height
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $edge $width [expr {$height - $edge}]" \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Context banks: pairs B0 (MY) and B1 (R0) west and B2 and B3 east of the
# forwarding logic, their pins facing a 12 um channel inside each pair
set bank_width 16.72
set bank_height 84.0
set bank_channel 12.0
set logic_column 30.0
set banks [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst getName
}]]
set bank_y [expr {$height - $edge - $bank_height}]
set pair_x [list 0.0 [expr {2 * $bank_width + $bank_channel + $logic_column}]]
foreach {west east} $banks pair_start $pair_x {
    place_macro -macro_name $west -location "$pair_start $bank_y" -orientation MY
    place_macro -macro_name $east -location "[expr {$pair_start + $bank_width + $bank_channel}] $bank_y" -orientation R0
}

# Park store against the east edge, under the north edge, pins to the west.
# The macros are snapped to tracks, so a micron is left between them.
set park_width 8.36
set park_height 28.0
set park_y [expr {$height - $edge + 1.0}]
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    $inst getName
}]] {
    set park_y [expr {$park_y - $park_height - 1.0}]
    place_macro -macro_name $name -location "[expr {$width - $park_width}] $park_y" -orientation R0
}

# Rows and taps
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Pins: the clock in the middle of the south edge, the rest along it
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location "[expr {$width / 2}] 0" -force_to_die_boundary
# Scan pins at the east end, nearest the east strip where the top's
# scan_out pins are, because in func they carry a flop's output on a
# full-period path through the top. The stitch ends each chain next to its
# scan_out pin and starts it on the neighbouring flop, so the scan inputs
# go there too, and the shard's own part of a scan_in path stays short.
set scan_ports [lmap port [$block getBTerms] {
    if {![string match scan_* [$port getName]] || [$port getName] eq "scan_en"} continue
    $port getName
}]
set_io_pin_constraint -pin_names $scan_ports -region "bottom:[expr {0.85 * $width}]-$width"
# Pins keep 0.3 um clear of the M5 strap pairs that pdn_shard.tcl draws
# (0.312 um wide, every 5.4 um from 0.3 um). A pin beside a strap can only
# be reached through M4 among the strap's via stack, which left spacing
# faults at the edge.
set exclusions {}
for {set x 0.3} {$x < $width} {set x [expr {$x + 5.4}]} {
    lappend exclusions -exclude [format "bottom:%.3f-%.3f" [expr {max(0.0, $x - 0.3)}] [expr {min($width, $x + 0.612)}]]
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -exclude left:* -exclude right:* -exclude top:* {*}$exclusions

report_stage 1_floorplan
save_stage 1_floorplan
