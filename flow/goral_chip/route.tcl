# goral_chip global route setup

source $::env(CHIP_ROOT)/flow/lib/routing.tcl

# Route clocks on Metal3 to Metal5
# The tree was balanced with Metal4 wires, and the lower layers would make
# the long branches up to four times as resistive.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5

# Keep no reserve on Metal4 and Metal5
# The control bus runs along goral_qe's west edge to its pins, and with the
# shared reserve of 0.15 Metal4 overflowed there by two tracks.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Give Metal2 a little more room
# One vertical track still overflowed at goral_qe's south-west corner,
# where the bus to its west pins meets the line-slice channel.
set_global_routing_layer_adjustment Metal2 0.6

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set qe [$block findInst $::chip_qe_instance]

# Guard the goral_qe boundary
# goral_qe's abstract gives its input pins' gate areas, which antenna repair
# then protects layer by layer, but no diode or driver area. A diode goes
# within 30 um of each boundary pin (boundary.tcl).
source $::env(CHIP_FLOW_DIR)/boundary.tcl
set guards [chip_guard_boundary 30 1]
puts "Antennas: [llength $guards] diodes at the goral_qe boundary"

# Guard the far-driven SRAM inputs
# The SRAM's LEF gives each input pin 1.8 um2 of partial metal on Metal2,
# but the kit's antenna deck, with a diode counted only on the layers that
# join it, found 12 um2 of the macro's own metal on the gate of slice 1's
# A_MEN (a ratio of 62 before any chip wire) on the eighth clean build, and
# 242 with the chip's wire, against 200, where check_antennas had passed
# (runs/antenna_strict.rst). A diode goes beside each SRAM input whose
# driver lies more than 100 um away.
set sram_guards 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || $inst eq $qe} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue
    set far 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] dx dy
        if {abs($px - $dx) + abs($py - $dy) > 100000} {
          set far 1
        }
      }
    }
    if {!$far} continue
    set diode_inst [odb::dbInst_create $block $diode sram_antenna_[incr sram_guards]]
    $diode_inst setLocation $px $py
    $diode_inst setPlacementStatus PLACED
    [$diode_inst findITerm A] connect $net
  }
}
puts "Antennas: $sram_guards diodes beside far-driven SRAM inputs"

# Legalize the diodes
global_connect
detailed_placement
check_placement -verbose
