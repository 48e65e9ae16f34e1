source flow/common/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# rising-edge registers only, so that no chain mixes edges
set rising {}
foreach cell [all_registers -rise_clock [all_clocks] -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set rising [$inst getName] 1
  }
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $rising $name]} {
    lappend left $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $left] left plain"
foreach name $left {
  puts "scan: left plain, not on a rising clock edge: $name"
}
