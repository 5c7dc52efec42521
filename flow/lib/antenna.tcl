# Boundary antenna diodes

# Place a diode cell beside the pin of every signal input of the block and
# join it to the pin's net. With clocks "later", the clock ports are left
# out, and with clocks "only", only they are guarded: a diode placed before
# the tree would become one of its sinks. Returns the number of diodes.
proc guard_block_inputs {diode {clocks all}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set core [$block getCoreArea]
  set count 0
  set ::block_input_guards {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set is_clock [expr {[$bterm getName] in $clock_ports}]
    if {($clocks eq "later" && $is_clock) || ($clocks eq "only" && !$is_clock)} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set name [string map {[ _ ] {}} [$bterm getName]]_antenna
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend ::block_input_guards [list $inst $bterm]
    incr count
  }
  puts "Antennas: $count $diode cells beside the input pins (clock ports: $clocks)"
  return $count
}

# Fix the input guards where the legalizer put them
# Later repair buffers then go round the diodes and not the other way. A
# diode that the legalizer had to move far from its pin would be joined to
# the pin only on a high layer, and would not take the charge of the wire
# that the chip brings to the pin, so the distance is reported.
proc fix_block_input_guards {} {
  set distances {}
  foreach entry $::block_input_guards {
    lassign $entry inst bterm
    $inst setPlacementStatus FIRM
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set dx [expr {max(0, max([$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax]))}]
    set dy [expr {max(0, max([$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax]))}]
    lappend distances [expr {($dx + $dy) / 1000.0}]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  if {$count == 0} {
    error "fix_block_input_guards: no input guards were made"
  }
  puts [format "Antennas: %d input guards fixed, distance to the pin %.2f um median, %.2f um at most" \
    $count [lindex $distances [expr {$count / 2}]] [lindex $distances end]]
}
