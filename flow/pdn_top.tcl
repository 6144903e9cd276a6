# Bianca-DISP top power grid

source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine bounds from the shard rows by query
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "flow_shard"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}

# The spine needs its M6 for the west-east wires, so blockages keep the M6
# straps out of it while the grid is drawn. One VDD and VSS pair is let
# through in the middle, because M5 and M7 both run north-south and the
# spine's M5 straps can reach M7 only over M6. The pair costs about a
# hundredth of the spine's M6 tracks.
set m6_pitch 5.4
set m6_offset 0.513
set m6_pair 0.672
set band_margin 1.0
set middle [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
set pair_y [expr {$m6_offset + round(($middle - $m6_offset) / $m6_pitch) * $m6_pitch}]
set band_bottom [expr {int(($pair_y - $band_margin) * $dbu)}]
set band_top [expr {int(($pair_y + $m6_pair + $band_margin) * $dbu)}]
# The spine's west end keeps every M6 pair: the ingress ports and CRC logic
# there drew 16 mV of drop through 24 um of M5 to the middle pair in run r12
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set west_end [expr {int(64.8 * $dbu)}]
set spine_blocks [list \
    [odb::dbObstruction_create $block $m6 $west_end $spine_bottom [$die xMax] $band_bottom] \
    [odb::dbObstruction_create $block $m6 $west_end $band_top [$die xMax] $spine_top]]

# M7 offset so that the straps fall 5.4 um into each 10.8 um step of u_shard0
set shard_x [expr {double([[[$block findInst u_shard0] getBBox] xMin]) / $dbu}]
set m7_offset [expr {fmod($shard_x + 5.4, 10.8)}]

# Cell grid, M7 pairs, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset $m7_offset
# M8 and M9 carry nothing but the supply, so they are filled with straps at
# the layers' widest (2 um, M8's maximum) and the spacing that width needs:
# the 1.6 um straps every 21.6 um of run r10 dropped 4.9%
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Both cut pitches keep pdngen's via arrays within the deck's spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Shards: the top's M7 straps meet their M6 pins
define_pdn_grid -name shards -voltage_domains CORE -macro -cells flow_shard -grid_over_boundary
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch {0.078 0.078}

# Program tables: their M4 supply bars meet the M5 straps
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
foreach blockage $spine_blocks {
    odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
save_stage 3_pdn
