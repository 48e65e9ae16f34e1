# cells that repair and the tree add join no region, so an exclusive fence
# would push them out, and their wires would leave the fence and come back.
# before each legalization a new cell joins a fence where all its
# neighbours lie in that fence. a clock buffer joins the fence of its loads,
# and a buffer behind a block's output the fence of that pin, so that the
# long wire is the one that a buffer drives.

# a block's pins sit on its edge, just outside the fence beside it
proc fence_of_pin {block iterm} {
  set inst [$iterm getInst]
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    return $region
  }
  if {![[$inst getMaster] isBlock]} {
    return ""
  }
  set reach [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] - $reach && $x <= [$boundary xMax] + $reach &&
          $y >= [$boundary yMin] - $reach && $y <= [$boundary yMax] + $reach} {
        return $region
      }
    }
  }
  return ""
}

# the fence of every other pin on the cell's nets, or of its loads alone
proc fence_of_neighbours {block inst outputs_only} {
  set fence ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$outputs_only && ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set region [fence_of_pin $block $other]
      if {$region eq "" || ($fence ne "" && $region ne $fence)} {
        return ""
      }
      set fence $region
    }
  }
  return $fence
}

proc fence_of_block_driver {block inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        return [fence_of_pin $block $other]
      }
    }
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc adopt_into_fences {block} {
  if {![llength [$block getRegions]]} {
    return 0
  }
  set adopted 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set gained 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set fence [fence_of_neighbours $block $inst 0]
      if {$fence eq "" && [drives_clock $inst]} {
        set fence [fence_of_neighbours $block $inst 1]
      }
      if {$fence eq "" && [regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        set fence [fence_of_block_driver $block $inst]
      }
      if {$fence ne ""} {
        $fence addInst $inst
        incr gained
      }
    }
    incr adopted $gained
    if {!$gained} {
      break
    }
  }
  puts "fences: $adopted cells joined"
  return $adopted
}
