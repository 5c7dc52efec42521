# goral_chip routed repair

# Load the routed chip
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The scan pass repairs only scan-mode hold, on the database of the
# functional pass.
set mode $::env(ECO_MODE)
read_db $::env(RESULTS_DIR)/[expr {$mode eq "scan" ? "6_1_fill" : "6_final"}].odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "scan" ? "$::env(CHIP_ROOT)/constraints/goral_chip_scan.sdc" : $::env(CHIP_SDC_FILE)}]
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Leave out the forwarded clock
# With both corners in this session, out_clk takes the latency of one
# corner against data of the other. Its output paths are checked a corner
# a session in the final report.
if {$mode eq "scan"} {
  chip_scan_domain_holds
} else {
  set_false_path -to [get_clocks out_clk]
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Join the supply pins of kept cells
# global_connect passes over a kept cell, and the scan input delays of the
# clean build were kept before their supplies were joined.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "ECO: supplies of [llength $kept] kept cells joined"

# Set the routing layers and reserves of the global route
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Read the routed chip's extraction at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# Print slack and limit misses at each corner
proc eco_summary {label} {
  foreach corner $::env(CORNERS) {
    lassign [corner_slack $corner max] setup setup_total
    lassign [corner_slack $corner min] hold hold_total
    puts [format "ECO %s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $label $corner $setup $setup_total $hold $hold_total]
  }
  puts [format "ECO %s: %d slew and %d capacitance misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

eco_summary before

# Stop when the extraction shows nothing to repair
# Limit misses at the pads' bond pins (the 10 pF board loads) are left out,
# as sign-off's electrical check leaves them.
proc eco_internal_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line] && ![string match u_pad_*/pad* [string trim $line]]} {
      incr misses
    }
  }
  return $misses
}
if {$mode in {func scan}} {
  set clean 1
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      if {[lindex [corner_slack $corner $side] 0] < 0.0} {
        set clean 0
      }
    }
  }
  set misses [eco_internal_misses]
  puts "ECO before: $misses slew and capacitance misses inside the pad ring"
  if {$misses} {
    set clean 0
  }
  set stamp $::env(RESULTS_DIR)/goral_eco_clean_$mode
  file delete $stamp
  if {!$clean && [info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
    puts "ECO: $mode mode not clean on the extraction, and this round is a check alone"
    exit
  }
  if {$clean} {
    puts "ECO: $mode mode clean on the extraction, nothing repaired"
    close [open $stamp w]
    # The scan pass reads the functional pass's database
    if {$mode eq "func"} {
      write_db $::env(RESULTS_DIR)/6_1_fill.odb
    }
    exit
  }
}

# Record every instance and its master, and the pins of every net
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [net_pins $net]
}

# Keep the clock network as routed
# A rerouted trunk net with its non-default rule was left open and short
# at the clk_core pad, so no clock net is repaired or routed again.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
  }
}
puts "ECO: $clock_nets clock nets kept"

# Keep the tree's cells for area recovery
# Downsizing a clock buffer or a register's clock pin moves the arrivals
# that the tree and the leaf repeaters were balanced to.
if {$mode eq "recover"} {
  set clock_cells 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set_dont_touch [get_cells [$inst getName]]
        incr clock_cells
        break
      }
    }
  }
  puts "ECO: $clock_cells clock tree cells kept"
}

# Repair on the extracted wires
# Changed nets are estimated from placement until they are routed again.
# Buffers are not removed, since a merged net would keep its old wire.
set ::env(SKIP_BUFFER_REMOVAL) 1
remove_fillers
global_route -start_incremental

# Estimate the nets that the repair changes from placement, with the
# fitted layer wire model, and the others from the extraction read again
# over the estimates. Without an estimate the repair falls back on
# wire-load models (EST-0027); on the fifth clean build these let each
# round leave a weak gate on a long net, and the rounds did not converge
# (runs/clean_build_5.rst). The routed chip's global routes are not whole
# (RSZ-0074), so the global-route estimate is not used.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
# Release and keep again the kept cells around a repair
# The kept cells are the tester input delay chains. A repair adds a buffer
# ahead of a path's loads, and a kept load is passed over: where the only
# load was a chain's first cell, the hold repair stopped with RSZ-3009
# (insert_buffer failed on the pad's p2c pin, in_data[4], scan pass of the
# sixth clean build's first round), and repair_design with RSZ-3006 (the
# flow's hold buffer hold10835, an sg13g2_dlygate4sd3_1 beside the
# in_data[1] pad, drives the 924 um net to that chain, whose slew it found
# over the limit and could neither size within the footprint nor buffer,
# func pass of the ninth clean build's first round). The repairs may add
# buffers ahead of the chains, but a chain cell whose master changed stops
# the round, so the chains stay as built.
proc release_kept_cells {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
  return $released
}
proc keep_cells_again {released masters repair} {
  foreach inst $released {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
      error "ECO: the $repair changed the kept cell $name to [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 1
  }
  puts "ECO: [llength $released] kept cells released for the $repair and kept again"
}
if {$mode eq "func"} {
  set released [release_kept_cells]
  repair_design_helper
  repair_timing_helper -setup
  keep_cells_again $released $masters "design and setup repair"
}
if {$mode eq "recover"} {
  repair_timing -recover_power $::env(ECO_RECOVER_PERCENT) -setup_margin $::env(ECO_RECOVER_MARGIN) -verbose
  eco_summary recovered
}

# Release the kept cells for the hold repair
set released [release_kept_cells]
repair_timing_helper -hold
keep_cells_again $released $masters "hold repair"

# Legalize the new and resized cells and drop the wires of changed nets
# Only cells that are new or have another master move. A net whose pins
# changed or moved loses its wire, and clock nets keep theirs.
proc eco_commit {masters pins} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO: [llength $changed] new or resized cells"
  set dropped {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dropped [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set dropped $name $net
    }
  }
  dict for {name net} $dropped {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: wires of [dict size $dropped] nets dropped"
}
eco_commit $masters $pins

# Guard the goral_qe boundary again
# The repair can buffer a boundary net and move its pin to a net without a
# diode (boundary.tcl). The nets of new diodes lose their wires.
source $::env(CHIP_FLOW_DIR)/boundary.tcl
set guards [chip_guard_boundary 30 0]
foreach guard $guards {
  set wire [[[$guard findITerm A] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $guards] diodes added at the goral_qe boundary"
global_route -end_incremental

# Route the changed nets
# The router can leave a kept clock net open where it reroutes the nets
# round it (DRT-0206: clock_trunk_net_4 open at three tap pins on the
# clock-region run, runs/goral_chip_clock_regions.rst). The nets that the
# session's log names as open then lose their wires and their dont-touch
# mark, and the route runs again.
set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/goral_eco_drc.rpt]
proc eco_log_text {} {
  flush stdout
  if {[info exists ::env(RUN_LOG_NAME_STEM)]} {
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  } else {
    set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
      [glob -nocomplain $::env(LOG_DIR)/goral_eco*.log]]
    set log [lindex $logs end]
  }
  if {$log eq "" || ![file exists $log]} {
    return ""
  }
  after 2000
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}
if {[catch {detailed_route {*}$route_args} message]} {
  set open_nets [lsort -unique [lmap {whole name} \
    [regexp -all -inline {checkConnectivity break, net (\S+)} [eco_log_text]] {set name}]]
  if {![llength $open_nets]} {
    error $message
  }
  foreach name $open_nets {
    set net [$block findNet $name]
    unset_dont_touch [get_nets $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: $name was left open, its wire is dropped and it is routed again"
  }
  detailed_route {*}$route_args
}

# Repair antennas on the rerouted nets
# Each round reroutes the nets that got a diode, which can break the
# rule again elsewhere, so up to two rounds are run.
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/goral_eco_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired chip as the fill stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
