# goral_chip diodes at the goral_qe boundary
#
# goral_qe's abstract gives its input pins' gate areas, but no diode or
# driver area. Each goral_qe input pin, each chip gate on the same nets and
# each chip gate that goral_qe drives gets a diode on its net within 30 um
# of the pin. The repairs after global routing and on the routed chip buffer some of these
# nets, which leaves the pin on a new net without a diode, so the guard runs
# again after each of them and adds the diodes that are missing.
#
# goral_qe's west pins face the blocked gap to CB6 (floorplan.tcl), where
# the legalizer places nothing: it moved each diode there to the gap's end,
# up to 350 um from its pin. The blockages under the new diodes are lifted
# while those diodes alone are legalized, and then laid again round them,
# with the diodes fixed in place.

# Return the boundary pins as {iterm net} pairs
# These are goral_qe's input pins with every chip gate on their nets, and
# every chip gate that goral_qe drives.
proc chip_boundary_pins {include_clock} {
  set block [ord::get_db_block]
  set qe [$block findInst $::chip_qe_instance]
  set pins {}
  foreach iterm [$qe getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {!$include_clock && [$net getSigType] eq "CLOCK"} continue
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm $net]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $qe || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[$load isInputSignal]} {
        lappend pins [list $load $net]
      }
    }
  }
  return $pins
}

# Return the distance (dbu) from a pin to the nearest diode on its net, or
# an empty string when the net has none
proc chip_nearest_diode {iterm net} {
  lassign [$iterm getAvgXY] ok px py
  set nearest ""
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set box [$inst getBBox]
    set distance [expr {abs($px - ([$box xMin] + [$box xMax]) / 2)
      + abs($py - ([$box yMin] + [$box yMax]) / 2)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Return the parts of box that a cell's box leaves free
proc chip_box_minus {box cell} {
  lassign $box x0 y0 x1 y1
  lassign $cell cx0 cy0 cx1 cy1
  if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
    return [list $box]
  }
  set parts {}
  set low [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  if {$cy0 > $y0} {
    lappend parts [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend parts [list $x0 $cy1 $x1 $y1]
  }
  if {$cx0 > $x0} {
    lappend parts [list $x0 $low $cx0 $high]
  }
  if {$cx1 < $x1} {
    lappend parts [list $cx1 $low $x1 $high]
  }
  return $parts
}

# Legalize new cells alone, with the placement blockages under them lifted
# Every other standard cell is locked meanwhile. The lifted blockages are
# laid again round the new cells, which are then fixed, so that the gap
# stays closed to every other cell and later legalizations keep them.
proc chip_legalize_alone {insts} {
  if {![llength $insts]} return
  set block [ord::get_db_block]
  set lifted {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst $insts {
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
          && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
  set alone {}
  foreach inst $insts {
    dict set alone [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $alone [$inst getName]]
        && [string match CORE* [[$inst getMaster] getType]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Lay the lifted blockages again round every cell inside them
  set parts $lifted
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set cell [$inst getBBox]
    set cell [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    set next {}
    foreach part $parts {
      lappend next {*}[chip_box_minus $part $cell]
    }
    set parts $next
  }
  foreach part $parts {
    odb::dbBlockage_create $block {*}$part
  }
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
  puts "Antennas: [llength $insts] new cells legalized alone, [llength $lifted] blockages laid again in [llength $parts] parts"
}

# Put a diode on each boundary pin's net that has none within reach (um)
# A goral_qe pin's diode starts just outside goral_qe's halo across the
# nearest edge, and a chip gate's on its pin. Return the new diodes.
proc chip_guard_boundary {reach include_clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set qe [$block findInst $::chip_qe_instance]
  set box [$qe getBBox]
  set step [expr {round(($::chip_macro_halo + 1.0) * $dbu)}]
  set pins [chip_boundary_pins $include_clock]
  set new {}
  foreach entry $pins {
    lassign $entry iterm net
    set nearest [chip_nearest_diode $iterm $net]
    if {$nearest ne "" && $nearest <= $reach * $dbu} continue
    lassign [$iterm getAvgXY] ok x y
    if {[$iterm getInst] eq $qe} {
      set west [expr {$x - [$box xMin]}]
      set east [expr {[$box xMax] - $x}]
      set south [expr {$y - [$box yMin]}]
      set north [expr {[$box yMax] - $y}]
      set least [expr {min($west, $east, $south, $north)}]
      if {$least == $west} {
        set x [expr {[$box xMin] - $step - [$diode getWidth]}]
      } elseif {$least == $east} {
        set x [expr {[$box xMax] + $step}]
      } elseif {$least == $south} {
        set y [expr {[$box yMin] - $step - [$diode getHeight]}]
      } else {
        set y [expr {[$box yMax] + $step}]
      }
    }
    set index [llength $new]
    while {[$block findInst qe_antenna_[incr index]] ne "NULL"} {}
    set inst [odb::dbInst_create $block $diode qe_antenna_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend new $inst
  }
  global_connect
  chip_legalize_alone $new
  chip_boundary_report $reach $include_clock
  return $new
}

# Report the boundary pins without a diode within reach (um)
proc chip_boundary_report {reach include_clock} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins 0
  set far 0
  set worst 0.0
  foreach entry [chip_boundary_pins $include_clock] {
    lassign $entry iterm net
    incr pins
    set nearest [chip_nearest_diode $iterm $net]
    if {$nearest eq ""} {
      incr far
      puts "Antennas: no diode on [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set distance [expr {double($nearest) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      incr far
      puts [format "Antennas: nearest diode %.1f um from %s/%s" $distance \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  puts [format "Antennas: %d boundary pins, %d without a diode within %.0f um, farthest %.1f um" \
    $pins $far $reach $worst]
}
