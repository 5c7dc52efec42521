# goral_qe input gates without a diode on the pin's layers

# Print each signal input's pin layer, then check_antennas on its net, so
# that unprotected.py can read which layers join no diode to the gate
read_db $::env(QE_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  puts "PORT [$bterm getName] [$net getName] $layer"
  check_antennas -net [$net getName] -verbose
}
