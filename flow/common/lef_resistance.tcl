# The platform's RC script writes its own figures over the resistance of
# every routing and cut layer. Estimates do not read them, but extraction
# does. On a 2 mm spine net of the top the inverter at its end then took
# 0.71 ns, against 3.16 ns on sign-off's parasitics, so a stage that repairs
# on extracted wires puts the LEF's values back.
foreach {layer resistance} $lef_resistance {
  $layer setResistance $resistance
}
