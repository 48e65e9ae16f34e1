proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# what a net connects, and where, to find the nets that an edit touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc take_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets {}
  foreach net [signal_nets $block] {
    dict set nets [$net getName] [net_signature $net]
  }
  return [list $cells $nets]
}

# legalize new, resized and split cells around the others, which stay put
proc legalize_changed {block snapshot} {
  set cells_before [lindex $snapshot 0]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# counts by cell type of what an edit added, removed and resized
proc report_changes {block snapshot file} {
  set cells_before [lindex $snapshot 0]
  set added {}
  set resized {}
  set moved 0
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
      dict incr added $master
      continue
    }
    lassign [dict get $cells_before $name] master_before location_before
    if {$master_before ne $master} {
      dict incr resized "$master_before -> $master"
    }
    if {$location_before ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed {}
  dict for {name cell} $cells_before {
    if {![dict exists $present $name]} {
      dict incr removed [lindex $cell 0]
    }
  }
  set report [open $file w]
  foreach {title counts} [list added $added removed $removed resized $resized] {
    foreach key [lsort [dict keys $counts]] {
      puts $report [format "%-8s %6d  %s" $title [dict get $counts $key] $key]
    }
  }
  puts $report [format "%-8s %6d  cells of the start" moved $moved]
  close $report
}

# the nets whose pins changed or moved lose their wires for the router
proc unroute_changed {block snapshot} {
  set signatures_before [lindex $snapshot 1]
  set unrouted 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq [net_signature $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr unrouted
  }
  return $unrouted
}

proc count_cells {block masters} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $masters} {
      dict incr counts $master
    }
  }
  return $counts
}

# the next drive strength of a cell's own family, or the one after
proc larger_cell {cell steps} {
  global banned_cells
  if {![regexp {^(.*)_([0-9]+)$} $cell -> family drive]} {
    return ""
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size > $drive && $name ni $banned_cells} {
      lappend sizes $size
    }
  }
  set sizes [lsort -integer -unique $sizes]
  if {![llength $sizes]} {
    return ""
  }
  return ${family}_[lindex $sizes [expr {min($steps, [llength $sizes]) - 1}]]
}

# each stage of the late paths: driver pin, its output slew, the next pin,
# that pin's slew, the cell's delay and how many late ends it serves
proc late_stages {paths} {
  set stages {}
  foreach path $paths {
    set points [get_property $path points]
    for {set index 1} {$index + 1 < [llength $points]} {incr index} {
      set point [lindex $points $index]
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      set input [lindex $points [expr {$index - 1}]]
      set load [lindex $points [expr {$index + 1}]]
      set delay [expr {[get_property $point arrival] - [get_property $input arrival]}]
      set load_pin [get_property $load pin]
      if {[dict exists $stages $name]} {
        dict with stages $name {
          incr ends
        }
        continue
      }
      dict set stages $name [dict create load [get_full_name $load_pin] \
        slew [get_property $pin slew_max] load_slew [get_property $load_pin slew_max] delay $delay ends 1]
    }
  }
  return $stages
}
