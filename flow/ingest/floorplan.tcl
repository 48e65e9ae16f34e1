source flow/ingest/settings/floorplan.tcl
source flow/common/scan_cells.tcl

set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $build/synth.v
link_design $::env(DESIGN)
source flow/common/read_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area by the netlist, every flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the die is 2:3 with the core inside it by the margins, so the die width d
# solves (d - 2 mx) * (1.5 d - 2 my) = core area
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]
set mx $core_margin_x
set my $core_margin_y
set a $height_over_width
set linear [expr {2 * $my + 2 * $a * $mx}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * $a * (4 * $mx * $my - $core_area))) / (2 * $a)}]
set derived_width $die_width
set die_width $frozen_die_width

set site_width 0.48
set row_height 3.78
set core_width [expr {floor(($die_width - 2 * $mx) / $site_width) * $site_width}]
set core_height [expr {floor(($a * $die_width - 2 * $my) / $row_height) * $row_height}]

# the sram column must fit whatever the area says
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set column_height [expr {4 * $sram_height + 2 * $pin_channel + $central_band}]
if {$core_height < $column_height + 2 * $row_height} {
  error "core height $core_height um does not hold the sram column of $column_height um"
}
if {$core_width < $sram_width + 2 * $sram_halo} {
  error "core width $core_width um leaves no room beside the sram column"
}

set die_width [expr {$core_width + 2 * $mx}]
set die_height [expr {$core_height + 2 * $my}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
source flow/common/tracks.tcl

# sram column against the east edge
# from north to south, bank 0 pins down, a pin channel, bank 1 pins up, the
# central band, bank 2 pins down, a second pin channel, bank 3 pins up
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_bank_pattern [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  if {[dict exists $banks $bank]} {
    error "bank $bank found twice: [$inst getName] and [dict get $banks $bank]"
  }
  dict set banks $bank [$inst getName]
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "sram banks found: [dict keys $banks], not 0 to 3"
}

set column_x [expr {$mx + floor(($core_width - $sram_width) / $site_width) * $site_width}]
set column_bottom [expr {$my + ($core_height - $column_height) / 2}]
set offsets [dict create \
  3 0.0 \
  2 [expr {$sram_height + $pin_channel}] \
  1 [expr {2 * $sram_height + $pin_channel + $central_band}] \
  0 [expr {3 * $sram_height + 2 * $pin_channel + $central_band}]]
set orientations {0 R0 1 MX 2 R0 3 MX}

foreach bank {0 1 2 3} {
  set y [expr {$my + round(($column_bottom - $my + [dict get $offsets $bank]) / $row_height) * $row_height}]
  set name [dict get $banks $bank]
  place_macro -macro_name $name -location [list $column_x $y] -orientation [dict get $orientations $bank] -exact
  [$block findInst $name] setPlacementStatus FIRM
  dict set bank_y $bank $y
}

set band_bottom [expr {[dict get $bank_y 2] + $sram_height}]
set band_top [dict get $bank_y 1]
set band_middle [expr {($band_bottom + $band_top) / 2}]

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pin channels
# each channel is a fence for the logic of the two banks facing it, which
# joins it at placement, after the scan swap has made its flops anew. its
# only way in is the west mouth, so logic of other units placed there would
# crowd the mouth past its horizontal tracks.
foreach {lower upper} {1 0 3 2} {
  set bottom [expr {[dict get $bank_y $lower] + $sram_height}]
  set top [dict get $bank_y $upper]
  set region [odb::dbRegion_create $block "channel_$upper$lower"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($column_x * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($mx + $core_width) * $dbu)}] [expr {round($top * $dbu)}]
}

# central band
# the east pins' wires fill its mouth, so the placer keeps logic out of it
odb::dbBlockage_create $block \
  [expr {round($column_x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($mx + $core_width) * $dbu)}] [expr {round($band_top * $dbu)}]

set placed {}
set track_pitch 0.42

# hit pins along the west edge
# port p takes the p-th of eight equal stretches from the north, with its
# valid, ready and 40 data bits together
set stretch [expr {$core_height / 8}]
set west_x 0
for {set port 0} {$port < 8} {incr port} {
  set names [list "hit_valid\[$port\]" "hit_ready\[$port\]"]
  for {set bit 39} {$bit >= 0} {incr bit -1} {
    lappend names "hit_data\[[expr {40 * $port + $bit}]\]"
  }
  set top [expr {$my + $core_height - $port * $stretch}]
  set step [expr {$stretch / [llength $names]}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set y [expr {round(($top - ($index + 0.5) * $step) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $west_x $y] -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

# other pins centred on the east edge, in the central band
set east_groups {
  clk_core rst_n
  accept_enable flush_done below_reserve release_pages
  hit_accept* hit_discard*
  count_slice* count_value*
  drain_start drain_slice* drain_ready drain_valid drain_half drain_last drain_data*
  cfg_write cfg_addr* cfg_wdata* cfg_rdata*
  scan_en scan_in* scan_out*
}
set east_names {}
foreach pattern $east_groups {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  lappend east_names {*}[lsort -dictionary $found]
}

lappend placed {*}$east_names
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place"
  }
}

set east_x $die_width
set first [expr {$band_middle + ([llength $east_names] - 1) * $east_pin_pitch / 2}]
set index 0
foreach name $east_names {
  set y [expr {round(($first - $index * $east_pin_pitch) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $east_x $y] -force_to_die_boundary
  incr index
}

# report
set report [open $build/reports/floorplan.rpt w]
puts $report [format "cell area, flops at scan size  %12.0f um2" $cell_area]
puts $report [format "flops counted at scan size     %12d" $flop_count]
puts $report [format "macro area                     %12.0f um2" $macro_area]
puts $report [format "die                            %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "die width at 52 %% of this area %8.2f um" $derived_width]
puts $report [format "core                           %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "utilization at this netlist    %12.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "expected after placement       %12.1f %%" [expr {100 * ($cell_area * $placement_growth + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "sram column                    %8.2f x %8.2f um at x %.2f" $sram_width $column_height $column_x]
puts $report [format "central band                   %8.2f to %8.2f um" $band_bottom $band_top]
foreach bank {0 1 2 3} {
  puts $report [format "bank %d                         %8.2f %8.2f um %s" $bank $column_x [dict get $bank_y $bank] [dict get $orientations $bank]]
}
close $report

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
