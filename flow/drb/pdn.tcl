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

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
