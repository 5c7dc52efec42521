# goral_chip routed report

# Load the routed chip with one corner
# A corner a session, so that out_clk takes its latency from that corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Read the extraction with sign-off's capacitance scale for this corner
set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $::chip_rc_scale $corner] PF/" \
  $::env(RESULTS_DIR)/6_final.spef > $scaled
read_spef -corner $corner $scaled
set report_dir $::env(REPORTS_DIR)

# Summarize slack
lassign [corner_slack $corner max] setup setup_total
lassign [corner_slack $corner min] hold hold_total
puts [format "Corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  $corner $setup $setup_total $hold $hold_total]
foreach clock {clk_core in_clk ring_clk out_clk} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "Worst %s to %s at %s: %.3f ns, %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        $clock $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Write the worst paths
report_worst_paths $corner 20 $report_dir/goral_final_worst_$corner.rpt
report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $report_dir/goral_final_hold_$corner.rpt

# Check slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/goral_final_electrical_$corner.rpt
puts "Wrote $report_dir/goral_final_electrical_$corner.rpt"

# Report the clock sinks and the hold buffers
chip_clock_report $corner $report_dir/goral_clock_final_$corner.rpt
chip_hold_buffers

# Write the clock structure for its picture
# Each line joins the driver of a trunk, tap, root or gate net to its loads.
# Macros and pads are written as boxes.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $report_dir/goral_clock_lines.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} {
      set box [$inst getBBox]
      puts $channel [format "box %.1f %.1f %.1f %.1f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^(clk_core_pad|clock_trunk|clock_tap|clock_root$|clock_gate_net|clock_gate_copy_net)} $name -> kind]} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    if {$driver eq ""} continue
    foreach load $loads {
      puts $channel [format "line %s %.1f %.1f %.1f %.1f" $kind [expr {[lindex $driver 0] / $dbu}] \
        [expr {[lindex $driver 1] / $dbu}] [expr {[lindex $load 0] / $dbu}] [expr {[lindex $load 1] / $dbu}]]
    }
  }
  close $channel
  puts "Wrote $report_dir/goral_clock_lines.txt"
}
