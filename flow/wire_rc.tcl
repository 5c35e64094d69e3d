# ----------------------------------------------------------------------------
# wire_rc.tcl   wire estimates and clock layers for repair
# ----------------------------------------------------------------------------

# Clock nets between tree cells are routed on Metal4 and Metal5 only, so that
# one clock wire resistance and capacitance stands for them. Leaf nets keep
# the signal layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Estimates from placement, per micron in kohm and pF, calibrated on the
# routed trial of run 035 (spec 5.4.2). The clock resistance is that of the
# trunk nets, vias included.
set wire_rc_values {
  slow  clock   2.391e-3  1.299e-4
  slow  signal  2.639e-3  1.596e-4
  fast  clock   2.391e-3  1.021e-4
  fast  signal  2.639e-3  1.254e-4
}
foreach {corner kind resistance capacitance} $wire_rc_values {
  if {[sta::find_corner $corner] ne "NULL"} {
    set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance $capacitance
  }
}

# Estimates from global routes: the LEF's sheet resistance at minimum width
# and its cut resistances, and capacitance fitted per layer on the same trial
set layer_rc_values {
  slow  Metal2  0.515e-3  1.620e-4
  slow  Metal3  0.515e-3  1.775e-4
  slow  Metal4  0.515e-3  1.448e-4
  slow  Metal5  0.515e-3  1.474e-4
  fast  Metal2  0.515e-3  1.273e-4
  fast  Metal3  0.515e-3  1.394e-4
  fast  Metal4  0.515e-3  1.138e-4
  fast  Metal5  0.515e-3  1.158e-4
}
foreach {corner layer resistance capacitance} $layer_rc_values {
  if {[sta::find_corner $corner] ne "NULL"} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
  }
}
foreach corner {slow fast} {
  if {[sta::find_corner $corner] eq "NULL"} {
    continue
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0e-3
  }
}
