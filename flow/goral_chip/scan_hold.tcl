# goral_chip scan port delay

# Load the clock tree with the scan constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_ROOT)/constraints/goral_chip_scan.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Return the worst hold or removal slack (ns) of the paths from a port
# over the corners of the session
proc port_min_slack {port} {
  set worst 1.0e9
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -from $port -path_delay min -corner $corner \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Return the worst hold slack (ns) at a pin over the corners of the session
proc pin_min_slack {pin} {
  set worst 1.0e9
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Delay each chain's scan input at its first flop
# The tester's scan inputs reach the first flop of a chain with no
# minimum delay, against about 1.8 ns of tree at the fast corner. Delay
# cells on the pad net were resized by slew repair, and the routed chip
# missed hold by 0.7 ns there. A chain of delay cells beside the flop, on
# the scan branch alone, is kept from repair and sized here with a wider
# margin, which shift timing at 25 MHz can afford.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scan_input_cells 0
set ::scan_input_delays {}
foreach inst [$block getInsts] {
  if {![string match scan_input_gate_* [$inst getName]]} continue
  set nets [list [[$inst findITerm X] getNet]]
  set loads {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    set flop [$iterm getInst]
    set pin [$flop getName]/[[$iterm getMTerm] getName]
    lassign [$flop getLocation] x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set start [pin_min_slack $pin]
    set slack $start
    set count 0
    set step 0.0
    while {$slack < $::env(SCAN_INPUT_HOLD_MARGIN) && $count < 12} {
      set batch [expr {$step > 0.0 ? max(1, int(ceil(($::env(SCAN_INPUT_HOLD_MARGIN) - $slack) / $step))) : 1}]
      for {set index 0} {$index < $batch && $count < 12} {incr index} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -location $location \
          -buffer_name [$inst getName]_delay -net_name [$inst getName]_delayed
        incr count
      }
      estimate_parasitics -placement
      set previous $slack
      set slack [pin_min_slack $pin]
      if {$step == 0.0} {
        set step [expr {max(0.1, $slack - $previous)}]
      }
    }
    set driver [get_cells -of_objects [chip_pin_driver $pin]]
    while {[get_property $driver ref_name] eq "sg13g2_dlygate4sd3_1"} {
      lappend ::scan_input_delays $driver
      set driver [get_cells -of_objects [chip_pin_driver [get_full_name $driver]/A]]
    }
    incr scan_input_cells $count
    puts [format "Scan input: %-60s %.3f ns to %.3f ns by %d delay cells" $pin $start $slack $count]
  }
}
puts "Scan input: $scan_input_cells delay cells"

# Delay each tester input behind its pad
# In scan mode every input counts from the clk_core edge with no minimum
# delay, while the flops see the edge after the 3.3 ns tree, so shift
# data and the rst_n bypass miss hold and removal by up to 2.3 ns. A
# chain of delay cells on the pad's core net delays every load of the
# port alike. The functional budgets of these ports leave room for it.
set total 0
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
  set name [get_full_name $port]
  if {$name in {test_mode scan_en}} continue
  set start [port_min_slack $port]
  if {$start >= $::env(SCAN_HOLD_MARGIN)} continue
  set pad NULL
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL"} {
    utl::warn FLW 50 "$name has no input pad, so its scan paths are left."
    continue
  }
  set label [string map {[ _ ] {}} $name]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set loads [lmap iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if {[$iterm isInputSignal]} {[$iterm getInst] getLocation} else continue
  }]
  set location [list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads] / $dbu}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads] / $dbu}]]

  # A buffer drives the pad net's loads, and the delay cells sit between
  # the pad and that buffer with one load each. A delay cell on the whole
  # net (0.57 pF) ran at 3.6 ns of slew, so the global route's repair took
  # 6 of 103 for buffers on the fifth clean build and the routed chip
  # missed scan hold by 1.1 ns at slow on 60 ingress capture flops.
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$pad findITerm p2c] getNet] getName]] \
    -location $location -buffer_name ${label}_scan_drive -net_name ${label}_scan_driven
  estimate_parasitics -placement

  # Measure one cell, then add the rest at once
  set slack [port_min_slack $port]
  set count 0
  set step 0.0
  while {$slack < $::env(SCAN_HOLD_MARGIN) && $count < 12} {
    set batch [expr {$step > 0.0 ? max(1, int(ceil(($::env(SCAN_HOLD_MARGIN) - $slack) / $step))) : 1}]
    for {set index 0} {$index < $batch && $count < 12} {incr index} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [[[$pad findITerm p2c] getNet] getName]] \
        -location $location -buffer_name ${label}_scan_hold -net_name ${label}_scan_held
      incr count
    }
    estimate_parasitics -placement
    set previous $slack
    set slack [port_min_slack $port]
    if {$step == 0.0} {
      set step [expr {max(0.1, $slack - $previous)}]
    }
  }
  set net [[$pad findITerm p2c] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} break
    lappend ::scan_input_delays [get_cells [$inst getName]]
    set net [[$inst findITerm X] getNet]
  }
  incr total $count
  puts [format "Scan hold: %-14s %.3f ns to %.3f ns by %d delay cells" $name $start $slack $count]
}
puts "Scan hold: $total delay cells"

# Repair shift hold between the clock domains
# Scan mode clocks the in_clk and ring_clk flops from clk_core, so links
# between those domains and the core are timed for hold only here. Links
# inside a domain are repaired with the functional constraints, so their
# hold is left out of this pass.
chip_scan_domain_holds
repair_timing -hold -hold_margin $::env(SCAN_SHIFT_HOLD_MARGIN) -verbose

# Legalize the delay cells
global_connect
detailed_placement
check_placement -verbose

# Keep the scan input and tester input delays from repair
# They are kept only once their supply pins are joined, since
# global_connect passes over a kept cell.
foreach cell $::scan_input_delays {
  set_dont_touch $cell
}
write_db $::env(RESULTS_DIR)/4_cts.odb
