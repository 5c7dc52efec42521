# goral_chip session setup

# Load the shared procedures
foreach name {macros grid scan checks reports} {
  source $::env(CHIP_ROOT)/flow/lib/$name.tcl
}
source $::env(CHIP_FLOW_DIR)/measure.tcl

# Floorplan settings
# Coordinates are in um from the south-west corner of the core. Hook
# scripts are sourced inside a procedure, so every setting here is global.

# Line-slice SRAMs: slice index, x, y, orientation
# The SRAM pins are on the bottom edge in R0, so MX turns them north.
set ::chip_sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set ::chip_srams {
  0  260    0 MX
  1 1084    0 MX
  2  260  566 R0
  3 1084  566 R0
  4  260  922 MX
  5 1084  922 MX
  6  260 1488 R0
}

# Channel that each slice's pin edge must face: name, y low, y high
set ::chip_channels {
  channel_1 {336.46 566}
  channel_2 {1258.46 1488}
}
set ::chip_slice_channel {0 channel_1 1 channel_1 2 channel_1 3 channel_1 4 channel_2 5 channel_2 6 channel_2}

# Queue engine partition
set ::chip_qe_instance u_qe
set ::chip_qe_origin {1084 1508}

# Placement halo around each hard macro
set ::chip_macro_halo 10.0

# Unit regions: name, instance patterns, box
# The global placer spreads a region's cells over the bounding box of all its
# boxes, so each region is one rectangle. The egress fence is its east band
# below goral_qe, which also holds the out registers of the north pads.
set ::chip_regions {
  ingress {u_ingress* u_clock_reset*} {{0 0 260 1824}}
  egress  {u_egress*}                 {{1868 0 2390 1508}}
  ring    {u_control_ring*}           {{0 1824 1084 2390}}
}

# Core box in database units from core coordinates in um
proc chip_core_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list \
    [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]]
}

# Join cells to the region of their unit
# Repair buffers carry their unit's name but join no group, and the
# legalizer keeps every cell outside a region unless it belongs to it. A
# top-level buffer that the resizer drops inside a region joins that region.
# Once the regions are released before the clock tree, nothing joins.
proc chip_join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set center {}
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach {name patterns boxes} $::chip_regions {
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set member 1
        }
      }
      if {!$member && [llength $center] && ![string match */* [$inst getName]]} {
        lassign $center x y
        foreach box $boxes {
          lassign [chip_core_box {*}$box] x0 y0 x1 y1
          if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set member 1
          }
        }
      }
      set group [$block findGroup $name]
      if {$member && $group ne "NULL"} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# Clock structure
# Buffers on the trunk and on the early tap lines stand at most this far
# apart (um).
set ::chip_trunk_step 800.0
set ::chip_tap_step 600.0

# goral_qe's own tree, from its clock pin to the mean of its flops (ns), as
# a flat session of both levels' netlists and extractions measured it on
# the third clean build, with the chip tree's slew at the pin. The block
# alone, with a board driver on its clock port that the chip does not
# have, had read 1.079 and 0.474 ns, and its registers then came 0.16 ns
# ahead of the chip's. The chip clocks the pin early by this much.
set ::chip_qe_insertion {slow 0.919 fast 0.449}

# Clock regions (balance.tcl): name, box, the box that holds the trunk node
# its line starts from, and the line's first direction (v or h)
# Each box is a band that the macros leave free, in um from the core's
# south-west corner: the west band with the trunk, channels 1 and 2 up to
# the east edge of the SRAM columns, the east band below goral_qe, the band
# east of goral_qe, and the pocket north of SRAM slice 6 and west of
# goral_qe. The lines of the west band, channel 1 and the pocket start on
# the trunk's north run in the west band; the others on its east run along
# channel 2.
set ::chip_clock_regions {
  west      {0 0 250 1824}          {0 0 250 2389}          v
  channel_1 {250 336 1878 566}      {0 0 250 2389}          v
  channel_2 {250 1258 1878 1488}    {0 1258 2391 1488}      h
  east      {1878 0 2391 1508}      {250 1258 2391 1488}    h
  east_qe   {2194 1508 2391 2389}   {250 1258 2391 1488}    h
  pocket    {0 1834 1074 2389}      {0 0 250 2389}          v
}

# A leaf of the tree builder stands at most this far (um, Manhattan) from
# the centre of its loads; one further away is moved to them
set ::chip_leaf_reach 100.0

# Clock branches whose flops arrive more than this (ns) ahead of the latest
# branch are delayed
set ::chip_branch_window 0.15

# A gated branch is split where its flops leave a vertical gap wider than
# this (um), which only a macro row makes
set ::chip_split_gap 150.0
