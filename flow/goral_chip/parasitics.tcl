# goral_chip wire parasitics

# Layer capacitance (pF/um) fitted to the kit's extraction rules
# The platform's figures put Metal5 at 0.086 fF/um, where the routed chip
# extracts 0.191, and long nets run on Metal5 across the SRAM rows, so
# repair sized their drivers for half their load. These are a least-squares
# fit over 2,468 routed nets of the first routed pass, scaled as sign-off
# scales its extraction at each corner (1.12 slow, 0.88 fast).
set ::chip_layer_capacitance {
  Metal1 1.2364E-04
  Metal2 1.2364E-04
  Metal3 1.4448E-04
  Metal4 1.7614E-04
  Metal5 1.9135E-04
}
set ::chip_rc_scale {slow 1.12 typ 1.0 fast 0.88}

# Layer resistance (kohm/um), as the platform gives it
set ::chip_layer_resistance {
  Metal1 8.54576E-03
  Metal2 2.53519E-03
  Metal3 1.54329E-03
  Metal4 6.31424E-04
  Metal5 6.84051E-04
}

# Set the figures at every corner of the session
# Via resistance is sign-off's, 20 ohm a cut up to Via4, ten times the
# platform's.
proc chip_set_parasitics {} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  foreach corner $corners {
    set scale [dict get $::chip_rc_scale $corner]
    dict for {layer capacitance} $::chip_layer_capacitance {
      set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}] \
        -resistance [dict get $::chip_layer_resistance $layer]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 20.0E-3
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.6E-04 * $scale}]
    set_wire_rc -corner $corner -clock -layer Metal4
  }
}

# Estimate clock wires on Metal4 at every corner
# Clock nets are routed on Metal3 to Metal5, and the lower layers would
# make the long branches up to four times as resistive.
proc chip_clock_wires {} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  foreach corner $corners {
    set_wire_rc -corner $corner -clock -layer Metal4
  }
}

chip_set_parasitics
