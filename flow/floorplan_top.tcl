# Bianca-DISP top floorplan, the slicing tree W S2 S3 V P H S0 S1 V H V E V:
# west strip, the shard rows around the spine, east strip

source flow/common.tcl
# Settings of the layout tool for this level, which its database keeps for
# every later stage
if {[info exists ::env(LAYOUT_SETTINGS_HOOK)] && $::env(LAYOUT_SETTINGS_HOOK) ne ""} {
    source $::env(LAYOUT_SETTINGS_HOOK)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Shards by query, u_shard0 to u_shard3
set shards {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "flow_shard"} {
        regexp {(\d+)$} [$inst getName] -> number
        dict set shards $number [$inst getName]
    }
}
set master [$db findMaster flow_shard]
set shard_width [expr {double([$master getWidth]) / $dbu}]
set shard_height [expr {double([$master getHeight]) / $dbu}]

# Slices. The channel makes shard width plus channel a multiple of the
# 10.8 um M7 strap pitch, so that every shard sees the straps alike.
set strap_pitch 10.8
# The west strip ends on a multiple of 0.432 um, the common step of the
# sites (0.054 um) and of the M5 tracks (0.048 um), so that the shards'
# pins fall on the top's tracks. Every shard then stands on that step,
# since shard width plus channel is a multiple of 10.8 um.
set west_width [snap 18.0 0.432]
set east_width [snap 42.0 $site_width]
set spine_height [snap 48.0 $row_height]
set channel [expr {ceil(($shard_width + 6.0) / $strap_pitch) * $strap_pitch - $shard_width}]
if {$channel > 12.0} {
    error "floorplan: channel of $channel um; the shard outline misses the strap pitch"
}
set die_width [expr {$west_width + 2 * $shard_width + $channel + $east_width}]
set die_height [expr {2 * $shard_height + $spine_height}]
puts [format "top: die %.3f x %.3f um, shards %.3f x %.3f um, channel %.3f um" \
    $die_width $die_height $shard_width $shard_height $channel]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Shard rows: north shards R0 with their pins down onto the spine, south
# shards mirrored (MX) with their pins up onto it
set east_shard_x [expr {$west_width + $shard_width + $channel}]
set north_y [expr {$shard_height + $spine_height}]
place_macro -macro_name [dict get $shards 0] -location "$west_width $north_y" -orientation R0 -exact
place_macro -macro_name [dict get $shards 1] -location "$east_shard_x $north_y" -orientation R0 -exact
place_macro -macro_name [dict get $shards 2] -location "$west_width 0" -orientation MX -exact
place_macro -macro_name [dict get $shards 3] -location "$east_shard_x 0" -orientation MX -exact

# Program tables in the east strip against the east edge, pins to the
# west: lane 0 at the north end, lane 1 at the south end
set table_width 16.72
set table_height 42.0
set tables [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
set table_x [expr {$die_width - $table_width}]
set table_y [list [expr {$die_height - $table_height}] [expr {$die_height - 2 * $table_height - 1.0}] \
    [expr {$table_height + 1.0}] 0.0]
foreach name $tables y $table_y {
    place_macro -macro_name $name -location "$table_x $y" -orientation R0
}

# Rows and taps
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Pins: ingress and test inputs west, engine links and scan outputs east,
# the clock on the south edge in the middle of the S2-S3 channel
set west_pins {}
set east_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match {ing*} $name] || [string match {scan_in*} $name]
        || $name in {scan_en test_mode rst_n}} {
        lappend west_pins $name
    } elseif {$name ne "core_clk"} {
        lappend east_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) \
    -location "[expr {$west_width + $shard_width + $channel / 2}] 0" -force_to_die_boundary
# Pins keep 0.2 um clear of the M6 strap pairs that pdn_top.tcl draws in
# the west and east strips (0.369 to 1.041 um in every 5.4 um), which
# pins on M6 beside them would touch
set exclusions {}
for {set y 0.369} {$y < $die_height} {set y [expr {$y + 5.4}]} {
    set range [format "%.3f-%.3f" [expr {max(0.0, $y - 0.2)}] [expr {min($die_height, $y + 0.872)}]]
    lappend exclusions -exclude left:$range -exclude right:$range
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$exclusions

report_stage 1_floorplan
save_stage 1_floorplan
