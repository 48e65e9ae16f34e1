source flow/drb/settings.tcl
set stage_input 2_scan
source flow/common/load.tcl

set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows between the partitions and the die edges
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set west_edge $core_right
set east_edge $core_left
foreach {name column row orientation} $partition_places {
  set box [[$block findInst $name] getBBox]
  if {$column eq "west"} {
    set west_edge [expr {min($west_edge, [$box xMin] / double($dbu))}]
  } else {
    set east_edge [expr {max($east_edge, [$box xMax] / double($dbu))}]
  }
}

# core grid
# TopMetal1 strap pairs are spread evenly from the west margin to the east
# margin, so that both narrow margins and the spine each get pairs. Over the
# partitions the straps give way to the partitions' own TopMetal1.
set pair_width [expr {2 * $strap_width + $strap_width}]
set first_pair [expr {($core_left + $west_edge - $partition_halo - $pair_width) / 2}]
set last_pair [expr {($east_edge + $partition_halo + $core_right - $pair_width) / 2}]
set pairs [expr {round(($last_pair - $first_pair) / $strap_pitch)}]
set pitch [expr {round(($last_pair - $first_pair) / $pairs / 0.01) * 0.01}]
set offset [expr {round(($first_pair - $core_left) / 0.01) * 0.01}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_width -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary

# south band
# Between the keep-out and the south partitions, the regular TopMetal2
# straps leave the TopMetal1 straps east of the keep-out's west edge with no
# strap to join. A TopMetal2 pair of the regular width runs across this band,
# its lines the wide-line spacing apart and that spacing clear of the
# keep-out and of the nearest regular strap above, so that pdngen need not
# repair the channel with a pair of its own at the least spacing.
set core_bottom [expr {[$core yMin] / double($dbu)}]
set keepout_top 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "TopMetal2" && [$box yMin] == 0} {
    set keepout_top [expr {max($keepout_top, [$box yMax] / double($dbu))}]
  }
}
if {$keepout_top == 0.0} {
  error "no TopMetal2 obstruction of the keep-out at the south edge"
}
# lowest regular strap that starts above the keep-out
set strap 0
while {$core_bottom + $top_strap_pitch / 4 + $strap * $top_strap_pitch / 2 - $top_strap_width / 2 < $keepout_top} {
  incr strap
}
set strap_above [expr {$core_bottom + $top_strap_pitch / 4 + $strap * $top_strap_pitch / 2 - $top_strap_width / 2}]
set band_bottom [expr {$keepout_top + $top_strap_wide_spacing}]
set band_top [expr {$strap_above - $top_strap_wide_spacing}]
set pair_height [expr {2 * $top_strap_width + $top_strap_wide_spacing}]
if {$band_top - $band_bottom < $pair_height} {
  error [format "south band %.2f to %.2f um cannot hold a TopMetal2 pair of %.2f um" $band_bottom $band_top $pair_height]
}
set pair_bottom [expr {round(($band_bottom + $band_top - $pair_height) / 2 / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_wide_spacing \
  -pitch [expr {2 * $pair_height}] -number_of_straps 1 -starts_with POWER \
  -offset [expr {$pair_bottom + $top_strap_width / 2 - $core_bottom}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps. The top's TopMetal2 straps cross
# them and are joined by vias alone.
define_pdn_grid -name partitions -macro -cells $partition_cell -grid_over_boundary -halo $partition_halo
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# keep-out clearance
# pdngen ends the TopMetal1 straps on the first rail above the keep-out,
# which can lie closer to its obstruction than the layer's spacing. A copy of
# the obstruction, larger by that spacing, stands while the grid is built.
set clearance {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ne "TopMetal1"} {
    continue
  }
  set spacing [$layer getSpacing]
  set grid [[$block getTech] getManufacturingGrid]
  lappend clearance [odb::dbObstruction_create $block $layer \
    [expr {([$box xMin] - $spacing) / $grid * $grid}] \
    [expr {([$box yMin] - $spacing) / $grid * $grid}] \
    [expr {-((-[$box xMax] - $spacing) / $grid) * $grid}] \
    [expr {-((-[$box yMax] - $spacing) / $grid) * $grid}]]
}

pdngen

foreach obstruction $clearance {
  odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source flow/drb/wide_spacing.tcl
check_wide_spacing $block TopMetal2 $top_strap_wide_width $top_strap_wide_run $top_strap_wide_spacing

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
