# usage: tclsh early_abstract.tcl WIDTH HEIGHT LEF_OUT STUB_OUT
lassign $argv width height lef_file stub_file

# partition ports: name direction width edge
set ports {
  clk_core      input  1   east
  rst_n         input  1   east
  accept_enable input  1   east
  flush_done    output 1   east
  below_reserve output 1   east
  hit_accept    output 8   east
  hit_discard   output 8   east
  count_slice   input  5   east
  count_value   output 13  east
  drain_start   input  1   east
  drain_slice   input  5   east
  drain_data    output 64  east
  drain_valid   output 1   east
  drain_half    output 1   east
  drain_last    output 1   east
  drain_ready   input  1   east
  release_pages input  1   east
  cfg_write     input  1   east
  cfg_addr      input  5   east
  cfg_wdata     input  16  east
  cfg_rdata     output 16  east
  scan_en       input  1   east
  scan_in       input  8   east
  scan_out      output 8   east
  hit_valid     input  8   west
  hit_ready     output 8   west
  hit_data      input  320 west
}

set row_height 3.78
set track 0.42
set pin_depth 1.0
set pin_width 0.2
set east_pitch 0.84
set strap_width 2.2
set strap_pitch 75.6

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# west edge: one stretch a port from the north, valid, ready and data together
set west_pins {}
for {set port 0} {$port < 8} {incr port} {
  lappend west_pins [list "hit_valid\[$port\]" INPUT] [list "hit_ready\[$port\]" OUTPUT]
  for {set bit 39} {$bit >= 0} {incr bit -1} {
    lappend west_pins [list "hit_data\[[expr {40 * $port + $bit}]\]" INPUT]
  }
}

# east edge: the rest, centred, from the north in the partition's own order
set east_order {
  clk_core rst_n accept_enable flush_done below_reserve release_pages hit_accept hit_discard
  count_slice count_value drain_start drain_slice drain_ready drain_valid drain_half
  drain_last drain_data cfg_write cfg_addr cfg_wdata cfg_rdata scan_en scan_in scan_out
}
set east_pins {}
foreach name $east_order {
  set entry [lsearch -inline -index 0 -exact [lmap {port direction bits edge} $ports {list $port $direction $bits}] $name]
  lassign $entry name direction bits
  for {set bit 0} {$bit < $bits} {incr bit} {
    set label [expr {$bits == 1 ? $name : "$name\[$bit\]"}]
    lappend east_pins [list $label [string toupper $direction]]
  }
}

set out [open $lef_file w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO ingest\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN ingest 0 0 ;"
puts $out "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc pin {out name direction layer x0 y0 x1 y1} {
  puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
  puts $out "    END\n  END $name"
}

set lane [expr {$height / 8.0}]
set index 0
foreach entry $west_pins {
  lassign $entry name direction
  set port [expr {$index / 42}]
  set slot [expr {$index % 42}]
  set y [snap [expr {$height - $port * $lane - ($slot + 0.5) * $lane / 42.0}] $track]
  pin $out $name $direction Metal3 0 [expr {$y - $pin_width / 2}] $pin_depth [expr {$y + $pin_width / 2}]
  incr index
}

set first [expr {$height / 2.0 + ([llength $east_pins] - 1) * $east_pitch / 2.0}]
set index 0
foreach entry $east_pins {
  lassign $entry name direction
  set y [snap [expr {$first - $index * $east_pitch}] $track]
  pin $out $name $direction Metal3 [expr {$width - $pin_depth}] [expr {$y - $pin_width / 2}] $width [expr {$y + $pin_width / 2}]
  incr index
}

# supply straps on TopMetal1, as the partition grid carries them
foreach {net use offset} {VDD POWER 18.4 VSS GROUND 56.2} {
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $out [format "      LAYER TopMetal1 ;\n        RECT %.3f %.3f %.3f %.3f ;" $x 0 [expr {$x + $strap_width}] $height]
  }
  puts $out "    END\n  END $net"
}

# partition signals and grid stay on Metal1 to Metal5
puts $out "  OBS"
foreach layer {Metal1 Metal2 Metal4 Metal5} {
  puts $out [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
}
puts $out [format "    LAYER Metal3 ;\n      RECT %.3f 0 %.3f %.3f ;" [expr {2 * $pin_depth}] [expr {$width - 2 * $pin_depth}] $height]
puts $out "  END\nEND ingest\n\nEND LIBRARY"
close $out

set out [open $stub_file w]
puts $out "module ingest ("
set lines {}
foreach {name direction bits edge} $ports {
  set range [expr {$bits == 1 ? "" : "\[[expr {$bits - 1}]:0\] "}]
  set label $name
  lappend lines "  $direction logic $range$label"
}
puts $out "[join $lines ",\n"]\n);\nendmodule"
close $out
