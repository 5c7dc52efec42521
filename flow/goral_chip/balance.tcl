# goral_chip clock balance and repair

# Read the constraints again on the built tree
# The flow has dropped SDC_FILE by this stage, and reading the clocks again
# makes them ideal until they are propagated.
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC_FILE)
set_propagated_clock [all_clocks]
chip_clock_wires
estimate_parasitics -placement

# Join the early lines to the trunk
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set source [odb::dbStringProperty_find $inst clock_tap_source]
  if {$source eq "NULL"} continue
  [$inst findITerm A] connect [$block findNet [$source getValue]]
  puts "Clock balance: [$inst getName] joined to [$source getValue]"
}
estimate_parasitics -placement

# Move stray tree drivers to their loads
# The tree builder sets each buffer at the centre of its share of the
# box, and one whose centre fell on goral_qe was legalized to its south
# edge while all its loads stood north-west of it. Its leaf net then ran
# round the block and gave 119 clock pins up to 877 ps of slew. A driver
# that no short route joins to the centre of its loads moves there, so
# that the long wire is the single load of the level above.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(20.0 * $dbu)}]
set ::balance_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::balance_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $margin]
}

# Return 1 if both short routes between two points cross a macro
# Each macro counts with its halo, which closes the 40 um channel between
# SRAM slice 6 and goral_qe, but only with its own outline where a point
# stands in the halo.
proc balance_route_blocked {x0 y0 x1 y1} {
  set boxes {}
  foreach macro $::balance_macros {
    lassign $macro left bottom right top margin
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set left [expr {$left + $margin}]
        set bottom [expr {$bottom + $margin}]
        set right [expr {$right - $margin}]
        set top [expr {$top - $margin}]
        break
      }
    }
    lappend boxes [list $left $bottom $right $top]
  }
  set blocked 0
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    foreach box $boxes {
      lassign $box left bottom right top
      if {(max($x0, $xc) > $left && min($x0, $xc) < $right && max($y0, $yc) > $bottom && min($y0, $yc) < $top)
          || (max($xc, $x1) > $left && min($xc, $x1) < $right && max($yc, $y1) > $bottom && min($yc, $y1) < $top)} {
        incr blocked
        break
      }
    }
  }
  return [expr {$blocked == 2}]
}

proc balance_off_macros {x y} {
  foreach macro $::balance_macros {
    lassign $macro left bottom right top margin
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Move a tree driver, with the dummy loads on its output
# The tree builder hangs dummy loads (clkload*) on some of its nets to even
# out their capacitance. They belong beside their driver: left behind, one
# stood up to 977 um from its moved driver on the third clean build (24
# were over 100 um), and its wire made that net's flops late.
proc balance_move {inst x y} {
  $inst setLocation $x $y
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} return
  set width [[$inst getMaster] getWidth]
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkload* [$load getName]]} {
      $load setLocation [expr {$x + $width}] $y
      $load setPlacementStatus PLACED
      set width [expr {$width + [[$load getMaster] getWidth]}]
    }
  }
}

# Return the loads of a clock net other than dummy loads, and its driver
proc balance_loads {net} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# Move every tree driver whose loads no short route reaches
proc balance_reseat {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reseated 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    lassign [balance_loads $net] driver loads
    if {$driver eq "NULL" || ![llength $loads]} continue
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < 150 * $dbu} continue
    if {![balance_route_blocked $x $y $centre_x $centre_y]} continue
    lassign [balance_off_macros $centre_x $centre_y] new_x new_y
    balance_move $inst $new_x $new_y
    incr reseated
    puts [format "Clock reseat: %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, %d loads" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] \
      [expr {$new_y / double($dbu)}] [llength $loads]]
  }
  return $reseated
}

# Bring the dummy loads back to their drivers
set returned 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 20 * $dbu} {
        incr returned
      }
    }
  }
  balance_move $inst $x $y
}
puts "Clock reseat: $returned dummy loads more than 20 um from their drivers brought back"
set reseated [balance_reseat]
puts "Clock reseat: $reseated tree drivers moved to their loads"
estimate_parasitics -placement

# Drive each region of the floorplan from a line of its own
# The tree builder lays its upper levels over the core without regard to
# the macros, so a level-5 node in channel 2 fed a level-6 node 1 mm south
# in channel 1 across two SRAM rows, and the control ring registers north
# of SRAM slice 6 were reached round the SRAM: the third clean build
# clocked 213 of them 3.4 to 3.85 ns after the pad against 2.9 to 3.3 ns for
# most flops. Each region (setup.tcl) is a band that the macros leave
# free. The tree builder's leaves keep their clusters; those whose loads
# stand in a region get a small tree of the region's own (levels of
# drivers of at most 8 loads each, grouped by position, up to one root),
# fed by a line from the nearest trunk node along the band. The upper
# levels of the tree builder's trees that are left without loads are
# dropped, and leaves in no region stay where they are. The lines arrive
# early, and the branch balance below delays each region's root to the
# other branches like a gated one.
proc balance_region_box {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $box x0 y0 x1 y1
  return [list [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]]
}

# Return the centre (dbu) of some instances
proc balance_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Split instances into groups of at most a size, halving along the longer
# side of their box each time
proc balance_groups {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}}} $index] $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [balance_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [balance_groups [lrange $sorted $half end] $size]]
}

# Make a placed clock buffer that drives a new net
proc balance_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  lassign [balance_off_macros $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Find the leaves of the tree builder's trees in each region and take them
# off their trees
# A leaf is a driver whose loads are all clock pins of registers and gates
# (dummy loads aside). The first pass takes the cluster leaves; the second
# the upper-level drivers that the first left with clock pins alone (the
# tree builder hangs a few flops on level-6 nets beside its leaf buffers).
proc balance_take_leaves {pattern sinks_only} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} continue
    lassign [balance_loads $net] driver loads
    if {$driver eq "NULL" || ![llength $loads]} continue
    if {![string match clkbuf_* [[$driver getInst] getName]]} continue
    if {[[[$driver getInst] findITerm A] getNet] eq "NULL"} continue
    if {$sinks_only} {
      set buffers 0
      foreach iterm $loads {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          incr buffers
        }
      }
      if {$buffers} continue
    }
    lassign [balance_centre [lmap iterm $loads {$iterm getInst}]] x y
    foreach {name box from leg} $::chip_clock_regions {
      lassign [balance_region_box $box] x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        # The register tree's leaves and the clock gates' leaves get trees
        # of their own, so that a gated branch is never nested in a register
        # branch that the balance delays
        set kind [expr {[string match *_clock_root_regs [$net getName]] ? "regs" : "gates"}]
        dict lappend found "$name $kind" [$driver getInst]
        # A leaf that the tree builder set beyond a macro, or further from
        # its loads than the reach (setup.tcl), moves to its loads. Two
        # leaves of the fourth clean build stood at the south end of the
        # 40 um channel between SRAM slice 6 and goral_qe, 370 um from
        # their loads at its north end; the router took one of those nets
        # 1.5 mm round the SRAM on Metal5 (0.39 pF for 0.11 on the
        # clock-region run) and made the control ring 0.4 ns late.
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set reach [expr {round($::chip_leaf_reach * [$block getDbUnitsPerMicron])}]
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach
            || [balance_route_blocked $leaf_x $leaf_y $x $y]} {
          lassign [balance_off_macros $x $y] x y
          balance_move [$driver getInst] $x $y
        }
        break
      }
    }
  }

  # Take the leaves off their trees, and drop the buffers left with no load
  set parents {}
  dict for {key leaves} $found {
    foreach leaf $leaves {
      set input [$leaf findITerm A]
      lappend parents [$input getNet]
      $input disconnect
    }
  }
  set dropped 0
  while {[llength $parents]} {
    set next {}
    foreach net [lsort -unique $parents] {
      lassign [balance_loads $net] driver loads
      if {[llength $loads] || $driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      lappend next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dropped
    }
    set parents $next
  }
  puts "Clock regions: [tcl::mathop::+ 0 {*}[lmap {key leaves} $found {llength $leaves}]] leaves taken ($pattern),\
    $dropped buffers of the tree builder's upper levels dropped"
  return $found
}
set region_leaves [balance_take_leaves clknet_leaf_*_clock_root* 0]
dict for {key leaves} [balance_take_leaves clknet_*_clock_root* 1] {
  foreach leaf $leaves {
    dict lappend region_leaves $key $leaf
  }
}

# Collect the trunk's buffers, where the lines start
set trunk {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [$inst getName] eq "clock_root_buffer"} {
    lappend trunk $inst
  }
}
set core [$block getCoreArea]
foreach {region box from leg} $::chip_clock_regions {
 foreach kind {regs gates} {
  set name ${region}_$kind
  if {![dict exists $region_leaves "$region $kind"]} {
    puts "Clock region $name: no leaves"
    continue
  }
  set leaves [dict get $region_leaves "$region $kind"]

  # Build the region's tree
  set loads $leaves
  set depth 0
  set drivers 0
  while {[llength $loads] > 8} {
    set level {}
    set index 0
    foreach group [balance_groups $loads 8] {
      lassign [balance_centre $group] x y
      set driver [balance_buffer clock_region_${name}_${depth}_$index $x $y]
      foreach load $group {
        [$load findITerm A] connect [[$driver findITerm X] getNet]
      }
      lappend level $driver
      incr index
    }
    incr drivers $index
    set loads $level
    incr depth
  }
  lassign [balance_centre $loads] root_x root_y
  set root [balance_buffer clock_region_${name}_root $root_x $root_y]
  foreach load $loads {
    [$load findITerm A] connect [[$root findITerm X] getNet]
  }
  lassign [$root getLocation] root_x root_y

  # Lay its line from the nearest trunk node in the box that the region
  # names, first along the leg's direction (v: north or south, h: east or
  # west), then across
  lassign [balance_region_box $from] from_x0 from_y0 from_x1 from_y1
  set start NULL
  foreach inst $trunk {
    lassign [$inst getLocation] x y
    if {$x < $from_x0 || $x >= $from_x1 || $y < $from_y0 || $y >= $from_y1} continue
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$start eq "NULL" || $distance < $best} {
      set start $inst
      set best $distance
      set start_x $x
      set start_y $y
    }
  }
  if {$start eq "NULL"} {
    utl::error FLW 32 "No trunk node stands in the box $from that clock region $name names."
  }
  set to_x [list apply {{value origin dbu} {expr {double($value - $origin) / $dbu}}}]
  set sx [{*}$to_x $start_x [$core xMin] $dbu]
  set sy [{*}$to_x $start_y [$core yMin] $dbu]
  set rx [{*}$to_x $root_x [$core xMin] $dbu]
  set ry [{*}$to_x $root_y [$core yMin] $dbu]
  if {$leg eq "v"} {
    set path [list $sx $sy $sx $ry $rx $ry]
  } else {
    set path [list $sx $sy $rx $sy $rx $ry]
  }
  set line [clock_line clock_region_${name}_line [[$start findITerm X] getNet] $path sg13g2_buf_16 $::chip_tap_step]
  [$root findITerm A] connect [lindex $line end]
  puts [format "Clock region %s: %d leaves on %d drivers in %d levels under %s at (%.0f, %.0f) um, line of %d buffers from %s" \
    $name [llength $leaves] $drivers $depth [$root getName] [expr {$rx}] [expr {$ry}] [llength $line] [$start getName]]
 }
}
estimate_parasitics -placement

# Split clock drivers above the fanout limit
# The tree builder gives the root of a 64-flop gated branch 16 loads,
# against Liberty's limit of 8. Every load of such a driver gets one more
# buffer, in groups of at most 8 by position, so that the branch keeps
# its balance.
proc split_clock_fanout {limit master} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "NULL" || [llength $loads] <= $limit} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set sorted [lsort -integer -index 0 $loads]
    for {set index 0} {$index < $groups} {incr index} {
      set group [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set pins [lmap load $group {get_pins [[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double([$block getDbUnitsPerMicron])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name clock_fanout_$split -net_name clock_fanout_net_$split
      incr split
    }
  }
  return $split
}
puts "Clock fanout: [split_clock_fanout 8 sg13g2_buf_16] buffers added"
estimate_parasitics -placement

# Even out the branches
# The tree builder balances the gated branches against the free ones only
# coarsely. The flops are grouped by their clock gate, the free ones in a
# group of their own, and each group that arrives early is delayed ahead of
# its gate, or ahead of the free register tree. The target is the latest
# group less the window, but no later than the median group plus twice the
# window, so that a few late branches cannot raise the whole tree. A first
# buffer on the earliest group measures the step, and two passes add the
# rest.
set corner slow
set branches [dict create]
foreach pin [chip_flop_pins] {
  dict lappend branches [chip_branch_input $pin] $pin
}
set step 0.0
foreach pass {1 2} {
  set means [dict create]
  dict for {input pins} $branches {
    dict set means $input [chip_mean_arrival $pins $corner]
  }
  if {$pass == 1} {
    set sorted [lsort -real [dict values $means]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set target [expr {min([lindex $sorted end] - $::chip_branch_window, $median + 2 * $::chip_branch_window)}]
    puts [format "Clock branches: %d, earliest %.3f ns, median %.3f ns, latest %.3f ns, target %.3f ns" \
      [llength $sorted] [lindex $sorted 0] $median [lindex $sorted end] $target]
    dict for {input mean} $means {
      if {$mean > $target + $::chip_branch_window} {
        puts [format "Clock branch late: %-50s %4d flops %.3f ns" $input [llength [dict get $branches $input]] $mean]
      }
    }
  }
  set added 0
  dict for {input mean} $means {
    if {$mean >= $target - 0.05} continue
    set name [string map {/ _ [ _ ] _ . _} [file dirname $input]]
    if {$step == 0.0} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $input] \
        -buffer_name ${name}_branch_delay -net_name ${name}_branch_delayed
      estimate_parasitics -placement
      set step [expr {max(0.03, [chip_mean_arrival [dict get $branches $input] $corner] - $mean)}]
      set mean [expr {$mean + $step}]
      incr added
      puts [format "Clock branches: one buffer adds %.3f ns" $step]
    }
    set count [expr {int(round(($target - $mean) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $input] \
        -buffer_name ${name}_branch_delay -net_name ${name}_branch_delayed
    }
    incr added [expr {max(0, $count)}]
  }
  estimate_parasitics -placement
  puts "Clock branches, pass $pass: $added buffers"
}

# Delay each early sink to its place in the window
# The taps arrive early by design. Buffers ahead of the last buffer of each
# line bring it to the mean flop arrival less its offset at the slow
# corner, and that buffer keeps driving the pin. The first buffer measures
# the step, and the rest are added at once.
set flops [chip_flop_pins]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $flops {chip_arrival $pin $corner}]] / [llength $flops]}]
puts [format "Clock balance: %d flops, mean arrival %.3f ns at %s" [llength $flops] $mean $corner]
set divider [chip_divider]
foreach sink [chip_early_sinks $corner] {
  lassign $sink pin kind offset
  set target [expr {$mean - $offset}]
  set delayed [expr {$kind eq "out_clk" ? "$divider/CLK" : $pin}]
  set line_end [get_cells -of_objects [chip_pin_driver $delayed]]
  if {[string match sg13g2_buf_* [get_property $line_end ref_name]]} {
    set delayed [get_full_name $line_end]/A
  }
  set box [[sta::sta_to_db_pin [get_pins $delayed]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set arrival [chip_arrival $pin $corner]
  set start $arrival
  set added 0
  set name [string map {/ _ [ _ ] _} [lindex [split $delayed /] 0]]
  while {$arrival < $target - 0.05 && $added < 24} {
    set count 1
    if {$added == 1} {
      set step [expr {max(0.02, $arrival - $start)}]
      set count [expr {max(1, int(($target - $arrival) / $step))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $delayed] -location $location \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
      incr added
    }
    estimate_parasitics -placement
    set arrival [chip_arrival $pin $corner]
  }
  puts [format "Clock balance: %-34s %.3f ns to %.3f ns by %d buffers, target %.3f ns" \
    $pin $start $arrival $added $target]
  if {$arrival > $target + 0.15} {
    utl::warn FLW 30 [format "%s arrives %.3f ns after its target." $pin [expr {$arrival - $target}]]
  }
}

# Report the tree
chip_clock_report {slow fast} $::env(REPORTS_DIR)/goral_clock_cts.rpt

# Leave out the forwarded clock
# With both corners in this session, out_clk takes the latency of one
# corner against data of the other, so its output paths are repaired in a
# session of their own at each corner.
set_false_path -to [get_clocks out_clk]

# Repair setup and hold
repair_timing_helper

# Legalize the new buffers
detailed_placement
check_placement -verbose
chip_hold_buffers
