# The platform's RC script writes its own figures over the resistance of
# every routing and cut layer, and the database keeps them from the first
# stage that was written after it, so the values cannot be read back from
# the database. A via then counts 2 ohms against the technology LEF's 20,
# which sign-off's extraction reads, and the worst path of the top read
# +1.86 ns on the flow's extraction against -0.50 ns on sign-off's
# parasitics. The values are taken from the LEF file itself, for the
# estimates of the vias and for extraction.
set tech [ord::get_db_tech]
set lef_file [open $::env(TECH_LEF)]
set layer_name ""
set lef_resistance_read {}
while {[gets $lef_file line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([-+0-9.eE]+)\s*;} $line -> per_square ohms]} {
    set layer [$tech findLayer $layer_name]
    if {[$layer getType] eq "CUT"} {
      set_layer_rc -via $layer_name -resistance [expr {$ohms / 1000.0}]
    }
    $layer setResistance $ohms
    dict set lef_resistance_read $layer_name $ohms
  }
}
close $lef_file
if {![dict exists $lef_resistance_read Via1] || ![dict exists $lef_resistance_read Metal2]} {
  error "no layer resistance read from $::env(TECH_LEF)"
}
