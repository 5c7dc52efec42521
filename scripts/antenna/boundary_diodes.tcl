# Diodes beside goral_qe's inputs on the routed chip

# Report, for each goral_qe input, the nearest diode on the net that now
# reaches the pin
read_db $::env(CHIP_ODB)
set block [ord::get_db_block]
set qe [$block findInst u_qe]
set inputs 0
set without 0
set near 0
foreach iterm [$qe getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  incr inputs
  lassign [$iterm getAvgXY] ok px py
  set nearest ""
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [[$other getInst] getLocation] dx dy
    set distance [expr {(abs($px - $dx) + abs($py - $dy)) / 1000.0}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    incr without
    puts "DIODE [[$iterm getMTerm] getName] none on [[$iterm getNet] getName]"
  } else {
    if {$nearest < 30.0} {
      incr near
    }
    puts [format "DIODE %s %.1f um on %s" [[$iterm getMTerm] getName] $nearest [[$iterm getNet] getName]]
  }
}
puts "Boundary diodes: $inputs goral_qe inputs, $without with no diode on their net, $near with one within 30 um"
