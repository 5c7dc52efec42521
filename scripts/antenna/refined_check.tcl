# check_antennas on the routed chip with goral_qe's refined gate areas

# The checker takes the largest gate area a pin states, so each refined
# area, never smaller than the abstract's, is added to the pin
read_db $::env(CHIP_ODB)
set master [[ord::get_db] findMaster goral_qe]
set values [open $::env(REFINED_VALUES)]
while {[gets $values line] >= 0} {
  lassign $line name real refined
  [[$master findMTerm $name] getDefaultAntennaModel] addGateAreaEntry $refined
}
close $values
check_antennas -report_file $::env(REPORT)
