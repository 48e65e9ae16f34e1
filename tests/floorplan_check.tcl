# Holds a placed layout and the flow's settings to the floorplan and scan
# targets. CHECK_LEVEL is drb or ingest. Any miss, or an input that cannot be
# read, ends the run with exit code 1.

set level $::env(CHECK_LEVEL)
set misses 0
set lines {}

proc judge {name passed figure} {
  global misses lines
  if {!$passed} {
    incr misses
  }
  lappend lines [format "%-4s %-28s %s" [expr {$passed ? "ok" : "MISS"}] $name $figure]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc rect_of {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc box_of {object} {
  rect_of [$object getBBox]
}

proc port_side {bterm die_width die_height} {
  lassign [box_of $bterm] x0 y0 x1 y1
  if {$x0 <= 0.01} { return west }
  if {$x1 >= $die_width - 0.01} { return east }
  if {$y0 <= 0.01} { return south }
  if {$y1 >= $die_height - 0.01} { return north }
  return inside
}

proc layer_index {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# the flop or partition pin that drives a net, through the port buffer and
# the buffers and inverter pairs of repair
proc driver_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [expr {$inversions % 2 ? "" : $driver}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# the nets that a port reaches through buffers and inverters
proc port_tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set nets [list [$bterm getNet]]
  set tree [dict create [[$bterm getNet] getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $tree [$net getName]]} {
          dict set tree [$net getName] 1
          lappend nets $net
        }
      }
    }
  }
  return $tree
}

# the leaf loads of a net, through buffers, inverters and the logic gates
# that join it with a net of the given tree, and the most buffers on the way
proc leaf_loads {net joined} {
  set loads {}
  set depth 0
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net level
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set depth [expr {max($depth, $level)}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set join 0
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend loads $iterm
          continue
        }
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $joined [[$other getNet] getName]]} {
            set join 1
          }
        }
        if {$join || [regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$join ? $level : $level + 1}]]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  list $loads $depth
}

# count scan chains that run from scan_in[k] to scan_out[k]
proc chain_ends {block count scan_masters} {
  set chains 0
  set bad_end {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$out getNet]]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master getName] in $scan_masters} {
      incr chains
      if {[string match *first_stage* [[$driver getInst] getName]]} {
        lappend bad_end $chain
      }
    }
  }
  list $chains $bad_end
}

proc check_top {} {
  global level
  source flow/drb/settings.tcl
  source flow/common/scan_cells.tcl
  set block [ord::get_db_block]
  lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_width die_height

  # outline
  set ratio [expr {$die_height / $die_width}]
  judge "die 2:3" [expr {abs($ratio - 1.5) < 0.001}] [format "%.2f x %.2f um, %.4f" $die_width $die_height $ratio]

  # partitions and their orientations
  set places {}
  foreach {name column row orientation} $partition_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      judge "partition $name" 0 "missing"
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set actual [$inst getOrient]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set side_ok [expr {($column eq "west") == ($centre_x < $die_width / 2) && ($row eq "south") == ($centre_y < $die_height / 2)}]
    judge "partition $name" [expr {$actual eq $orientation && $side_ok && [$inst isFixed]}] "$column $row $actual"
    dict set places $name [list $x0 $y0 $x1 $y1]
    set master [$inst getMaster]
  }
  set partition_ratio [expr {[microns [$master getHeight]] / [microns [$master getWidth]]}]
  judge "partition outline 2:3" [expr {abs($partition_ratio - 1.5) < 0.01}] [format "%.2f x %.2f um, %.3f" [microns [$master getWidth]] [microns [$master getHeight]] $partition_ratio]

  # plain channels between north and south partitions
  foreach {north south} {u_ingest0 u_ingest1 u_ingest2 u_ingest3} {
    set channel [expr {[lindex [dict get $places $north] 1] - [lindex [dict get $places $south] 3]}]
    judge "channel $north $south" [expr {$channel >= 0 && $channel <= 40.0}] [format "%.2f um, at most 40" $channel]
  }

  # keep-out at the southeast corner
  set side [expr {$keepout_share * $die_width}]
  set want [list [expr {$die_width - $side}] 0 $die_width $side]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [box_of $blockage]
    if {[lindex $box 0] <= [lindex $want 0] + 0.01 && [lindex $box 3] >= [lindex $want 3] - 0.01 && [lindex $box 2] >= $die_width - 0.01 && [lindex $box 1] <= 0.01} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    set box [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
    if {[lindex $box 0] <= [lindex $want 0] + 0.01 && [lindex $box 3] >= [lindex $want 3] - 0.01} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set inside 0
  foreach inst [$block getInsts] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x1 > [lindex $want 0] + 0.001 && $y0 < $side - 0.001} {
      incr inside
    }
  }
  set missing_layers [lmap layer $keepout_layers {expr {$layer in $layers ? [continue] : $layer}}]
  judge "keep-out" [expr {$blocked && ![llength $missing_layers] && !$inside}] \
    [format "%.2f um square, placement %s, routing layers missing {%s}, cells inside %d" $side [expr {$blocked ? "blocked" : "open"}] $missing_layers $inside]

  # pin sides
  set spine_left [lindex [dict get $places u_ingest0] 2]
  set spine_right [lindex [dict get $places u_ingest2] 0]
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set side [port_side $bterm $die_width $die_height]
    lassign [box_of $bterm] x0 y0 x1 y1
    if {[regexp {^hit_(valid|ready)\[([0-9]+)\]$} $name -> kind index] || [regexp {^hit_data\[([0-9]+)\]$} $name -> bit]} {
      if {[info exists bit]} {
        set index [expr {$bit / 40}]
        unset bit
      }
      set partition [lindex {u_ingest0 u_ingest1 u_ingest2 u_ingest3} [expr {$index / 8}]]
      set want_side [expr {$index < 16 ? "west" : "east"}]
      lassign [dict get $places $partition] px0 py0 px1 py1
      set ok [expr {$side eq $want_side && $y0 >= $py0 && $y1 <= $py1}]
    } elseif {[regexp {^(link_|reg_)} $name]} {
      set ok [expr {$side eq "north"}]
    } elseif {$name in $control_ports} {
      set ok [expr {$side eq "north" && $x0 >= $spine_left && $x1 <= $spine_right}]
    } elseif {[regexp {^scan_} $name]} {
      set ok [expr {$side eq "south" && $x1 < $die_width * (1 - $keepout_share)}]
    } else {
      set ok 0
    }
    if {!$ok} {
      lappend wrong "$name:$side"
    }
  }
  judge "pin sides" [expr {![llength $wrong]}] "[llength $wrong] wrong [lrange $wrong 0 5]"

  # routing layers
  set top_layer [lindex [split $signal_layers -] 1]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > [layer_index TopMetal1]} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  judge "top signal layers" [expr {[layer_index $top_layer] <= [layer_index TopMetal1] && ![llength $high_pins]}] "flow up to $top_layer, pins above TopMetal1: [llength $high_pins]"

  # spine without cells
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x1 > $spine_left && $x0 < $spine_right} {
      lappend spans [list $y0 $y1]
    }
  }
  set bottom [lindex [dict get $places u_ingest1] 1]
  set top [lindex [dict get $places u_ingest0] 3]
  set gap_start $bottom
  set longest 0.0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low > $top} {
      break
    }
    set longest [expr {max($longest, $low - $gap_start)}]
    set gap_start [expr {max($gap_start, $high)}]
  }
  set longest [expr {max($longest, $top - $gap_start)}]
  judge "spine stretch without cells" [expr {$longest <= 40.0}] [format "%.2f um, at most 40" $longest]

  # scan chains
  lassign [chain_ends $block $scan_chain_count [dict values $scan_twin]] chains bad_end
  judge "scan chains" [expr {$chains == $scan_chain_count && ![llength $bad_end]}] "$chains of $scan_chain_count, ending on a first stage: {$bad_end}"
}

proc check_partition {} {
  source flow/ingest/settings/floorplan.tcl
  source flow/ingest/settings/place.tcl
  source flow/common/scan_cells.tcl
  set block [ord::get_db_block]
  lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_width die_height

  set ratio [expr {$die_height / $die_width}]
  judge "partition die 2:3" [expr {abs($ratio - 1.5) < 0.01}] [format "%.2f x %.2f um, %.3f" $die_width $die_height $ratio]

  # utilization after global placement
  # The outline is sized for 52% from the synthesized netlist with every flop
  # at its scan size. Snapping to whole rows and sites and the ties and
  # buffers of global placement move it by about a point, so two points
  # either way are allowed.
  lassign [rect_of [$block getCoreArea]] cx0 cy0 cx1 cy1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100 * $area / (($cx1 - $cx0) * ($cy1 - $cy0))}]
  judge "partition utilization" [expr {abs($utilization - 100 * $target_utilization) <= 2.0}] [format "%.1f %%, 52 +- 2" $utilization]

  # sram orientations, bank 0 and 2 R0, 1 and 3 MX
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    regexp $sram_bank_pattern [$inst getName] -> bank
    set want [expr {$bank % 2 ? "MX" : "R0"}]
    judge "sram bank $bank" [expr {[$inst getOrient] eq $want}] "[$inst getOrient], planned $want"
    incr found
  }
  judge "sram count" [expr {$found == 4}] $found

  # hit pins on the west edge, the rest on the east edge
  set wrong {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set side [port_side $bterm $die_width $die_height]
    set want [expr {[regexp {^hit_(valid|ready|data)} $name] ? "west" : "east"}]
    if {$side ne $want} {
      lappend wrong "$name:$side"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [layer_index Metal5]} {
          lappend high $name
        }
      }
    }
  }
  judge "partition pin sides" [expr {![llength $wrong]}] "[llength $wrong] wrong [lrange $wrong 0 5]"
  judge "partition signal layers" [expr {![llength $high]}] "pins above Metal5: [llength $high]"

  # local reset registers, each held to the load count that the
  # specification states for it, and rst_n reaching nothing else. each
  # register's output passes the gate that holds it inactive in shift.
  source $::env(CHECK_RESET_LOADS)
  set scan_enable [port_tree $block scan_en]
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*u_reset[^/]*)/released(\$[^/]*)?$} [$inst getName] -> prefix] && [$inst findITerm RESET_B] ne "NULL"} {
      dict set registers $prefix $inst
    }
  }
  set index 0
  foreach prefix [lsort [dict keys $registers]] {
    set flop [dict get $registers $prefix]
    set output [$flop findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      judge "local reset $index" 0 "$prefix has no output net"
      incr index
      continue
    }
    lassign [leaf_loads [$output getNet] $scan_enable] loads depth
    if {[dict exists $local_reset_loads $prefix]} {
      set limit [dict get $local_reset_loads $prefix]
      judge "local reset $index" [expr {[llength $loads] <= $limit}] "$prefix [llength $loads] loads, at most $limit, $depth buffers deep"
    } else {
      judge "local reset $index" 0 "$prefix [llength $loads] loads, not in the stated list"
    }
    incr index
  }
  foreach prefix [dict keys $local_reset_loads] {
    if {![dict exists $registers $prefix]} {
      judge "local reset $index" 0 "$prefix stated but not found"
      incr index
    }
  }
  set port [$block findBTerm rst_n]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    judge "rst_n loads" 0 "no rst_n net"
  } else {
    lassign [leaf_loads [$port getNet] [dict create]] loads depth
    set others 0
    foreach iterm $loads {
      if {![regexp {u_reset[^/]*/released(\$[^/]*)?$} [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "RESET_B"} {
        incr others
      }
    }
    judge "rst_n loads" [expr {!$others && [llength $loads] == [dict size $registers]}] \
      "[llength $loads] loads, $others besides the local registers' resets, $depth buffers deep"
  }

  lassign [chain_ends $block $scan_chain_count [dict values $scan_twin]] chains bad_end
  judge "partition scan chains" [expr {$chains == $scan_chain_count && ![llength $bad_end]}] "$chains of $scan_chain_count"
}

set status [catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {![file exists $::env(CHECK_DEF)]} {
    error "no layout $::env(CHECK_DEF)"
  }
  read_def $::env(CHECK_DEF)
  if {$level eq "drb"} {
    check_top
  } elseif {$level eq "ingest"} {
    check_partition
  } else {
    error "unknown level $level"
  }
} message]

set report [open $::env(CHECK_REPORT) w]
puts $report "$level: $::env(CHECK_DEF)"
foreach line $lines {
  puts $report $line
}
if {$status} {
  puts $report "MISS could not check: $message"
  incr misses
}
puts $report [expr {$misses ? "FAIL $misses misses" : "PASS"}]
close $report
puts [exec cat $::env(CHECK_REPORT)]
exit [expr {$misses ? 1 : 0}]
