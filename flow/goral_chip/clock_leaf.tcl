# goral_chip clock leaf repeaters

# Load the routed chip
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the routing layers and reserves of the global route
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Read the routed chip's extraction at the typical corner
# The clock slew limit of 150 ps is set at the typical corner, which the
# session loads alone.
read_spef $::env(RESULTS_DIR)/6_final_typ.spef

# Find the clock pins over the limit, by leaf net
# Such a pin hangs on a leaf that runs round an SRAM or goral_qe, or on a
# branch net that the tree builder stretched to a few far sinks (506 and
# 476 ps on the release build). A repeater at those sinks drives them over
# a short wire, and the long wire becomes the single load of the leaf
# driver. Pins are taken from 145 ps, to leave room for sign-off's
# extraction. Macro clock pins are left alone, since a repeater there
# would shift their balance against the flops.
set limit 0.145
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  dict lappend slow_pins [$net getName] $iterm
  puts [format "Clock leaf: %s at %.0f ps on %s" [get_full_name $pin] [expr {$slew * 1000}] [$net getName]]
}
set detours {}
dict for {name loads} $slow_pins {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    puts "Clock leaf: $name has no buffer driver, left as it is"
    continue
  }
  lappend detours [list $net $driver $loads]
}
puts "Clock leaf: [llength $detours] leaf nets with slow clock pins"

# Record every instance and its master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Put a repeater at the centre of each net's slow pins
# It takes the leaf driver's master, so that it matches the other leaves.
remove_fillers
global_route -start_incremental
set changed_nets {}
set index 0
foreach detour $detours {
  lassign $detour net driver loads
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set master [[$driver getInst] getMaster]
  set repeater [odb::dbInst_create $block $master clock_leaf_$index]
  set local [odb::dbNet_create $block [$net getName]_local]
  $local setSigType CLOCK
  # Clear the kept mark that the routed repair leaves on clock nets, so
  # that antenna repair can reach the leaf
  $net setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $local
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $local
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  $repeater setSourceType TIMING
  lappend changed_nets $net $local
  puts [format "Clock leaf: clock_leaf_%d (%s) at (%.0f, %.0f) um drives %d loads of %s" $index \
    [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads] [$net getName]]
  incr index
}
global_connect

# Legalize the repeaters alone
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"
      && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of the leaf nets and route them again
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/goral_clock_leaf_drc.rpt]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/goral_clock_leaf_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the chip as the fill stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
