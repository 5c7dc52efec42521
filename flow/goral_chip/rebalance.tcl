# goral_chip clock balance on the global route

# Guard the goral_qe boundary again after the repair
# The repair before this hook buffers some of the boundary nets, which
# moves their pins to nets without a diode (boundary.tcl).
source $::env(CHIP_FLOW_DIR)/boundary.tcl
global_route -start_incremental
set guards [chip_guard_boundary 30 0]
global_route -end_incremental
puts "Antennas: [llength $guards] diodes added at the goral_qe boundary after the repair"

# Measure the tree on the global route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner slow
estimate_parasitics -global_routing
chip_clock_report {slow fast} $::env(REPORTS_DIR)/goral_clock_grt.rpt
foreach scene {slow fast} {
  lassign [corner_slack $scene max] setup
  lassign [corner_slack $scene min] hold
  puts [format "Clock rebalance: before, %s setup WNS %.3f ns, hold WNS %.3f ns" $scene $setup $hold]
}

# Collect the macro boxes, each widened by 25 um
# The 40 um channel between SRAM slice 6 and goral_qe is full of the bus to
# goral_qe's west pins on Metal4, so clock wires along it run round the row.
# The channel therefore counts as part of the macros.
set margin [expr {round(25.0 * $dbu)}]
set ::rebalance_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::rebalance_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] \
    [expr {[$inst getName] eq $::chip_qe_instance}]]
}

# Return 1 if every short route between two points runs round a macro
# Clock wires cross an SRAM only sideways on Metal5, and goral_qe not at
# all.
proc rebalance_blocked {x0 y0 x1 y1} {
  foreach macro $::rebalance_macros {
    lassign $macro left bottom right top whole
    if {$x0 > $left && $x0 < $right && $x1 > $left && $x1 < $right
        && (($y0 < $bottom && $y1 > $top) || ($y1 < $bottom && $y0 > $top))} {
      return 1
    }
    if {$whole && $y0 > $bottom && $y0 < $top && $y1 > $bottom && $y1 < $top
        && (($x0 < $left && $x1 > $right) || ($x1 < $left && $x0 > $right))} {
      return 1
    }
  }
  return 0
}

# Return the centre of a pin (dbu)
proc rebalance_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the branch input above a clock pin and the buffers between them
proc rebalance_level {pin} {
  set depth 0
  while {1} {
    set driver [chip_pin_driver $pin]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *gcp* $master]} {
      return [list [get_full_name $cell]/CLK $depth]
    }
    set net [get_full_name [get_nets -of_objects $driver]]
    if {$net eq "clock_root_regs" || ![string match sg13g2_buf_* $master]} {
      return [list [get_full_name $cell]/A $depth]
    }
    incr depth
    set pin [get_full_name $cell]/A
  }
}

# Collect the tree nets
# Trunk, tap lines and delay chains stay as they are. Every other clock net
# driven by a buffer is kept with its branch, depth, driver and loads.
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set name [$net getName]
  if {[string match clock_tap_* $name] || [string match *_delayed* $name] || $name in {clock_root clk_core_pad}} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $loads]} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set first [lindex $loads 0]
  if {[catch {rebalance_level [[$first getInst] getName]/[[$first getMTerm] getName]} level]} continue
  lappend tree [list $net $level [rebalance_point $driver] $loads]
}
puts "Clock rebalance: [llength $tree] tree nets"

# Move each stray load to a net on its own side of the macros
# The tree builder clusters by distance alone, so a few flops and leaf
# buffers in a channel hang on a driver beyond the next SRAM row, and their
# wire runs round the row (over 2 mm on the global route). Each such load
# moves to the nearest net of the same branch and depth on its own side,
# within 400 um and below Liberty's fanout limit of 8, and the last load of
# a net stays where it is.
set room [dict create]
foreach entry $tree {
  lassign $entry net level point loads
  dict set room [$net getName] [expr {8 - [llength $loads]}]
}
set reach [expr {400 * $dbu}]
set moves {}
foreach entry $tree {
  lassign $entry net level point loads
  lassign $point driver_x driver_y
  set remaining [llength $loads]
  foreach iterm $loads {
    lassign [rebalance_point $iterm] x y
    if {![rebalance_blocked $driver_x $driver_y $x $y] || $remaining == 1} continue
    set best {}
    foreach other $tree {
      lassign $other other_net other_level other_point
      if {$other_net eq $net || $other_level ne $level || [dict get $room [$other_net getName]] < 1} continue
      lassign $other_point other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance > $reach || [rebalance_blocked $other_x $other_y $x $y]} continue
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $other_net $distance]
      }
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$best eq ""} {
      puts "Clock rebalance: no net on the side of $pin, left on [$net getName]"
      continue
    }
    lassign $best target distance
    dict incr room [$target getName] -1
    incr remaining -1
    lappend moves [list $iterm $net $target]
    puts [format "Clock rebalance: %s moved from %s to %s, driver %.0f um away" $pin \
      [$net getName] [$target getName] [expr {double($distance) / $dbu}]]
  }
}
global_route -start_incremental
foreach move $moves {
  lassign $move iterm net target
  $iterm disconnect
  $iterm connect $target
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "Clock rebalance: [llength $moves] stray loads moved"

# Put a chain of buffers ahead of a load pin
# The buffers are made with odb, because insert_buffer stops (EST-0104)
# once antenna repair has added its diodes in the session. They stand on
# the pin until the detailed placer moves them.
set ::rebalance_count 0
proc rebalance_delay {iterm count master} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  lassign [rebalance_point $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_rebalance_[incr ::rebalance_count]
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
  }
}

# Even out the branches
# As after the tree, the flops are grouped by their clock gate, the free
# ones in a group of their own, and each group that arrives early is
# delayed ahead of its gate, or ahead of the free register tree. The target
# is the latest group less the window, but no later than the median group
# plus twice the window. Each round of buffers is legalized and routed
# before it is measured, so a first buffer on the earliest group measures
# the step and two rounds add the rest.
set branches [dict create]
foreach pin [chip_flop_pins] {
  dict lappend branches [chip_branch_input $pin] $pin
}
set step 0.0
set added 0
foreach pass {0 1 2} {
  set means [dict create]
  dict for {input pins} $branches {
    dict set means $input [chip_mean_arrival $pins $corner]
  }
  if {$pass == 0} {
    set sorted [lsort -real [dict values $means]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set target [expr {min([lindex $sorted end] - $::chip_branch_window, $median + 2 * $::chip_branch_window)}]
    puts [format "Clock rebalance: %d branches, earliest %.3f ns, median %.3f ns, latest %.3f ns, target %.3f ns" \
      [llength $sorted] [lindex $sorted 0] $median [lindex $sorted end] $target]
    dict for {input mean} $means {
      if {$mean > $target + $::chip_branch_window} {
        puts [format "Clock rebalance: late branch %-50s %4d flops %.3f ns" $input \
          [llength [dict get $branches $input]] $mean]
      }
    }
  }
  set inserted 0
  global_route -start_incremental
  dict for {input mean} [lsort -stride 2 -index 1 -real $means] {
    if {$mean >= $target - 0.05} continue
    if {[[[sta::sta_to_db_pin [get_pins $input]] getNet] getNonDefaultRule] ne "NULL"} continue
    set count [expr {$pass == 0 ? 1 : min(24, int(round(($target - $mean) / $step)))}]
    rebalance_delay [sta::sta_to_db_pin [get_pins $input]] $count sg13g2_buf_4
    incr inserted $count
    if {$pass == 0} {
      set first $input
      set before $mean
      break
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr added $inserted
  if {$pass == 0} {
    if {!$inserted} break
    set step [expr {max(0.03, [chip_mean_arrival [dict get $branches $first] $corner] - $before)}]
    puts [format "Clock rebalance: one buffer adds %.3f ns" $step]
  } else {
    puts "Clock rebalance, pass $pass: $inserted buffers"
  }
}
puts "Clock rebalance: $added branch buffers"

# Delay each early sink to its place in the window
# Buffers ahead of the last buffer of each line bring it to the mean flop
# arrival less its offset at the slow corner. A sink that arrives late is
# only reported, since its line has no delay to give back.
set flops [chip_flop_pins]
set mean [chip_mean_arrival $flops $corner]
puts [format "Clock rebalance: %d flops, mean arrival %.3f ns at %s" [llength $flops] $mean $corner]
set divider [chip_divider]
set sinks {}
foreach sink [chip_early_sinks $corner] {
  lassign $sink pin kind offset
  set delayed [expr {$kind eq "out_clk" ? "$divider/CLK" : $pin}]
  set line_end [get_cells -of_objects [chip_pin_driver $delayed]]
  if {[string match sg13g2_buf_* [get_property $line_end ref_name]]} {
    set delayed [get_full_name $line_end]/A
  }
  if {[[[sta::sta_to_db_pin [get_pins $delayed]] getNet] getNonDefaultRule] ne "NULL"} {
    set delayed [expr {$kind eq "out_clk" ? "$divider/CLK" : $pin}]
  }
  lappend sinks [list $pin [expr {$mean - $offset}] $delayed [chip_arrival $pin $corner] 0.0]
}
foreach pass {0 1} {
  set changed 0
  global_route -start_incremental
  foreach sink $sinks {
    lassign $sink pin target delayed arrival step
    if {$arrival >= $target - 0.05} continue
    # The count is rounded. Cut down, it left the out_clk pad input 0.158 ns
    # under its target on the twelfth clean build, where the first buffer on
    # the divider's tap had added more than that, and the clock window then
    # missed on the extraction (0.622 ns against 0.6).
    set count [expr {$pass == 0 ? 1 : min(24, int(round(($target - $arrival) / $step)))}]
    puts [format "Clock rebalance, pass %d: %s at %.3f ns, target %.3f ns, %d buffers" \
      [expr {$pass + 1}] $pin $arrival $target $count]
    rebalance_delay [sta::sta_to_db_pin [get_pins $delayed]] $count sg13g2_buf_2
    incr changed $count
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set sinks [lmap sink $sinks {
    lassign $sink pin target delayed arrival step
    set now [chip_arrival $pin $corner]
    list $pin $target $delayed $now [expr {$pass == 0 ? max(0.02, $now - $arrival) : $step}]
  }]
}
foreach sink $sinks {
  lassign $sink pin target delayed arrival
  puts [format "Clock rebalance: %-40s %.3f ns, target %.3f ns" $pin $arrival $target]
  if {$arrival > $target + 0.15} {
    utl::warn FLW 31 [format "%s arrives %.3f ns after its target." $pin [expr {$arrival - $target}]]
  }
}

# Report the tree again
chip_clock_report {slow fast} $::env(REPORTS_DIR)/goral_clock_rebalance.rpt
foreach scene {slow fast} {
  lassign [corner_slack $scene max] setup
  lassign [corner_slack $scene min] hold
  puts [format "Clock rebalance: after, %s setup WNS %.3f ns, hold WNS %.3f ns" $scene $setup $hold]
}
check_placement -verbose
