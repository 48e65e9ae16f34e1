source flow/common/scan_cells.tcl

set block [ord::get_db_block]
set scan_masters [dict values $scan_twin]

# takes away a net with no load, its driver and, in turn, what fed only that
# driver, such as the tie and buffer that held a scan output low
proc remove_unloaded {block net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded $block $input
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# orders one chain's flops by place, west along the upper half of its strip
# and back east along the lower half, through columns of 20 um taken up and
# down in turn, so that it starts and ends at the east edge
proc order_strip {flops} {
  set column 20.0
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set order {}
  foreach part [list $upper $lower] direction {west east} {
    set columns {}
    foreach flop $part {
      dict lappend columns [expr {int([lindex $flop 1] / $column)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set up 1
    foreach key $keys {
      set members [lsort -real -index 2 [dict get $columns $key]]
      if {!$up} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set up [expr {!$up}]
    }
  }
  return $order
}

set stitched 0
foreach chain_spec $scan_chains {
  lassign $chain_spec clock count first_index

  set flops {}
  foreach cell [all_registers -rise_clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] getName] ni $scan_masters} {
      error "[$inst getName] on $clock is no scan flop"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    lappend flops [list $inst $x $y]
  }
  if {[llength $flops] < $count} {
    error "$clock has [llength $flops] flops for $count chains"
  }

  # strips of equal count from south to north
  set by_y [lsort -real -index 2 $flops]
  set total [llength $by_y]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set order [order_strip [lrange $by_y $from $to]]

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $scan_no_end_pattern [[lindex $order $index 0] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain [expr {$first_index + $chain}] holds only synchronizer stages"
    }
    if {$index != $last} {
      set end [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $end
    }

    set port [expr {$first_index + $chain}]
    set previous [port_net $block "$scan_in_port\[$port\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm $scan_data_pin] connect $previous
      set previous [output_net $block $inst $scan_output_pin]
    }

    set out_term [$block findBTerm "$scan_out_port\[$port\]"]
    if {$out_term eq "NULL"} {
      error "no port $scan_out_port\[$port\]"
    }
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      remove_unloaded $block $old
    }
    $out_term connect $previous

    puts "scan chain $port: $clock, [llength $order] flops"
    incr stitched [llength $order]
  }
}
puts "scan: $stitched flops stitched"
