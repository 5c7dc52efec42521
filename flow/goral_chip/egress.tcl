# goral_chip forwarded clock repair

# Load the clock tree with one corner
# out_clk is judged alone at each corner, because with both corners loaded
# its latency mixes them. The committed constraints are read, without the
# flow's false path to out_clk.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Report the egress outputs
proc egress_slack {side} {
  set paths [find_timing_paths -path_delay $side -to [get_clocks out_clk] -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
puts [format "Egress at %s: setup %.3f ns, hold %.3f ns" $corner [egress_slack max] [egress_slack min]]

# Add hold delay at the fast corner
# The pads fall faster than they rise, so each egress path needs about
# 0.5 ns more than the launching edge gives it. The resizer cannot buffer
# the net between a pad and its port, so delay cells go ahead of each pad
# input until the port meets its hold margin.
proc port_hold_slack {port} {
  set paths [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
if {$corner eq "fast"} {
  set added 0
  foreach port [get_ports {out_data[*] out_soc out_valid out_parity}] {
    set name [get_full_name $port]
    foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [[$iterm getInst] getName]
      }
    }
    set input [get_pins $pad/c2p]
    set start [port_hold_slack $port]
    set slack $start
    set count 0
    while {$slack < $::env(EGRESS_HOLD_MARGIN) && $count < 8} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input \
        -buffer_name [string map {[ _ ] {}} $name]_hold -net_name [string map {[ _ ] {}} $name]_held
      estimate_parasitics -placement
      set slack [port_hold_slack $port]
      incr count
    }
    incr added $count
    puts [format "Egress hold: %-14s %.3f ns to %.3f ns by %d delay cells" $name $start $slack $count]
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  puts [format "Egress at %s after repair: setup %.3f ns, hold %.3f ns, %d delay cells" $corner \
    [egress_slack max] [egress_slack min] $added]
  write_db $::env(RESULTS_DIR)/4_cts.odb
}

# Report the clock sinks at this corner
chip_clock_report $corner $::env(REPORTS_DIR)/goral_clock_$corner.rpt
