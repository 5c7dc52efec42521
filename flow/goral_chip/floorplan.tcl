# goral_chip floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]

# Pad order
# Each side is listed from its west or south end. The pad instances carry the
# side and position in their names (u_pad_s01_clk_core), and the signal part
# of the name must match this table.
set pad_order {
  s {clk_core rst_n test_mode scan_en in_data15 in_data14 in_data13 in_data12
     in_data11 in_data10 iovdd vdd vss iovss in_data9 in_data8 in_data7 in_data6
     in_data5 in_data4 in_data3 in_data2 in_data1 in_data0}
  w {in_clk in_soc in_valid in_parity in_data31 in_data30 in_data29 in_data28
     in_data27 in_data26 iovdd vdd vss iovss in_data25 in_data24 in_data23
     in_data22 in_data21 in_data20 in_data19 in_data18 in_data17 in_data16}
  n {ring_clk ring_in ring_out alarm out_data15 out_data14 out_data13 out_data12
     out_data11 out_data10 iovdd vdd vss iovss out_data9 out_data8 out_data7
     out_data6 out_data5 out_data4 out_data3 out_data2 out_data1 out_data0}
  e {out_data31 out_data30 out_data29 out_data28 out_data27 out_data26 out_soc
     out_valid out_parity out_clk iovdd vdd vss iovss out_data25 out_data24
     out_data23 out_data22 out_data21 out_data20 out_data19 out_data18
     out_data17 out_data16}
}

# Collect pads by side and position
set pads [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(?:^|/)u_pad_([swne])(\d\d)_(.+)$} $name -> side position signal]} continue
  set position [scan $position %d]
  set expected [lindex [dict get $pad_order $side] [expr {$position - 1}]]
  set signal [string tolower [regsub -all {[^A-Za-z0-9]} $signal ""]]
  if {[regsub -all {_} $expected ""] ne $signal} {
    utl::error FLW 1 "Pad $name sits at $side$position, where the pad order has $expected."
  }
  if {[dict exists $pads $side $position]} {
    utl::error FLW 2 "Two pads claim $side$position: $name and [dict get $pads $side $position]."
  }
  dict set pads $side $position $name
}
foreach side {s w n e} {
  for {set position 1} {$position <= 24} {incr position} {
    if {![dict exists $pads $side $position]} {
      utl::error FLW 3 "No pad instance for $side$position ([lindex [dict get $pad_order $side] [expr {$position - 1}]])."
    }
  }
}
puts "Found 96 pads, 24 a side, in the pad order"

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Build the pad rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Place the pads
# South and north run west to east, west and east run south to north, which
# is the order in which place_pads fills a row.
foreach {side row} {s IO_SOUTH w IO_WEST n IO_NORTH e IO_EAST} {
  set names {}
  for {set position 1} {$position <= 24} {incr position} {
    lappend names [dict get $pads $side $position]
  }
  place_pads -row $row {*}$names
}

# Place the corner cells
# The corners are physical cells only, so the netlist has none and
# place_corners makes all four.
place_corners sg13g2_Corner

# Fill the ring
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Add bond pads and pin shapes
set pad_names {}
dict for {side positions} $pads {
  lappend pad_names {*}[dict values $positions]
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names \
  -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]]
# Put each port's pin on its bond pad only. The detailed router takes one
# pin a port, and the pad cell's own pin abuts the bond pad.
place_io_terminals IO_BOND_*/pad

# Move the port pins down to Metal5
# Sign-off holds every signal net, its port included, to Metal5 and below.
# The bond pad's pin has the same square on every layer from Metal2 up, so
# each port pin keeps its place and size on Metal5.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set lowered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "Metal5"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box [lsort -unique $boxes] {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus $status
    incr lowered
  }
}
puts "Moved $lowered signal port pins to Metal5"
remove_io_rows

# Place the line-slice SRAMs
# A slice is found by its master and by the index that follows "slice" in its
# instance name. place_sram snaps each onto the rows.
set slots [dict create]
foreach {index x y orient} $::chip_srams {
  dict set slots $index [list $x $y $orient]
}
set srams [dict create]
foreach inst [macros_of $::chip_sram_master] {
  if {![regexp -nocase {slice\D*(\d+)} [$inst getName] -> index]} {
    utl::error FLW 4 "SRAM [$inst getName] has no slice index in its name."
  }
  if {![dict exists $slots $index] || [dict exists $srams $index]} {
    utl::error FLW 5 "SRAM [$inst getName] has slice index $index, which is unknown or taken."
  }
  lassign [dict get $slots $index] x y orient
  place_sram $inst [expr {$core_west + $x}] [expr {$core_south + $y}] $orient
  dict set srams $index $inst
  set box [$inst getBBox]
  puts [format "CB%d %s at (%.2f, %.2f) %s" $index [$inst getName] \
    [expr {double([$box xMin]) / $dbu - $core_west}] [expr {double([$box yMin]) / $dbu - $core_south}] $orient]
}
if {[dict size $srams] != 7} {
  utl::error FLW 6 "Found [dict size $srams] line-slice SRAMs, expected 7."
}

# Check that each pin edge faces its channel
# The signal pins lie on one long edge. The edge nearer the channel must be
# that one.
dict for {index inst} $srams {
  set channel [dict get $::chip_slice_channel $index]
  lassign [dict get $::chip_channels $channel] low high
  set channel_middle [expr {round(($core_south + ($low + $high) / 2.0) * $dbu)}]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set lowest [tcl::mathfunc::min {*}$pin_y]
  set highest [tcl::mathfunc::max {*}$pin_y]
  set box [$inst getBBox]
  set facing [expr {$channel_middle > [$box yMax] ? [$box yMax] : [$box yMin]}]
  if {$highest - $lowest > $dbu || abs($lowest - $facing) > $dbu} {
    utl::error FLW 8 "CB$index does not have all its signal pins on the edge toward $channel."
  }
}
puts "Every line-slice SRAM has its pins toward its channel"

# Place the queue engine partition
set qe [$block findInst $::chip_qe_instance]
if {$qe eq "NULL"} {
  utl::error FLW 9 "No instance $::chip_qe_instance."
}
lassign $::chip_qe_origin x y
place_sram $qe [expr {$core_west + $x}] [expr {$core_south + $y}] R0
set box [$qe getBBox]
puts [format "goral_qe at (%.2f, %.2f) to (%.2f, %.2f) in the core" \
  [expr {double([$box xMin]) / $dbu - $core_west}] [expr {double([$box yMin]) / $dbu - $core_south}] \
  [expr {double([$box xMax]) / $dbu - $core_west}] [expr {double([$box yMax]) / $dbu - $core_south}]]

# Keep cells off the macro edges
set halo $::chip_macro_halo
foreach inst [concat [dict values $srams] [list $qe]] {
  keep_out $inst [list $halo $halo $halo $halo]
}

# Block the gaps between the macro columns and rows
# The 40 um between the two SRAM columns and the 20 um between CB2/CB3 and
# CB4/CB5 are too narrow for useful logic, and cells there would only crowd
# the routing to the macro pins.
set gaps [lmap index {0 1 2 3 4 5} {[dict get $srams $index] getBBox}]
lassign $gaps cb0 cb1 cb2 cb3 cb4 cb5
foreach {west east} [list $cb0 $cb1 $cb2 $cb3 $cb4 $cb5] {
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}
odb::dbBlockage_create $block [$cb2 xMin] [$cb2 yMax] [$cb3 xMax] [$cb4 yMin]

# Block the gap between CB6 and goral_qe
# goral_qe's control pins face this 40 um gap, and with some 200 cells
# placed in it the global route overflowed at its north end.
set cb6 [[dict get $srams 6] getBBox]
set engine [$qe getBBox]
odb::dbBlockage_create $block [$cb6 xMax] [expr {max([$cb6 yMin], [$engine yMin])}] \
  [$engine xMin] [expr {min([$cb6 yMax], [$engine yMax])}]

# Create unit regions
# A region box that reaches into a macro or its halo is cut back to the halo
# edge that keeps the most of the box, because the legalizer places region
# members where rows have been cut.
set halo_boxes {}
foreach inst [concat [dict values $srams] [list $qe]] {
  set box [$inst getBBox]
  set margin [expr {round($::chip_macro_halo * $dbu)}]
  lappend halo_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach {name patterns boxes} $::chip_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [chip_core_box {*}$box] x0 y0 x1 y1
    foreach halo_box $halo_boxes {
      lassign $halo_box hx0 hy0 hx1 hy1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} continue
      set best {}
      set best_area -1
      foreach cut [list [list $x0 $y0 $hx0 $y1] [list $hx1 $y0 $x1 $y1] \
                        [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1]] {
        lassign $cut cx0 cy0 cx1 cy1
        set area [expr {max(0, $cx1 - $cx0) * double(max(0, $cy1 - $cy0))}]
        if {$area > $best_area} {
          set best $cut
          set best_area $area
        }
      }
      lassign $best x0 y0 x1 y1
    }
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  odb::dbGroup_create $region $name
}
chip_join_regions
foreach {name patterns boxes} $::chip_regions {
  set members [llength [[$block findGroup $name] getInsts]]
  if {!$members} {
    utl::error FLW 10 "Region $name matches no instance ($patterns)."
  }
  puts "Region $name holds $members cells"
}
