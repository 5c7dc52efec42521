# Flat timing session

source [file join [file dirname [info script]] parasitics.tcl]

# Export one level's netlist and unwired nets from its database
# The flow's final netlist leaves out the antenna diodes, whose pins are
# nodes inside the SPEF's resistor networks, so every load past a diode
# would lose its parasitics. This netlist keeps them.
if {[info exists ::env(FLAT_EXPORT_ODB)]} {
  read_db $::env(FLAT_EXPORT_ODB)
  set removed {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      set type [$master getType]
      if {!$signal || [string match COVER* $type] || [string match ENDCAP* $type]
          || $type in {RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP}} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $::env(FLAT_EXPORT_NETLIST)
  set count [write_unwired_nets $::env(FLAT_EXPORT_UNWIRED) $::env(FLAT_EXPORT_PREFIX)]
  puts "EXPORT [llength [[ord::get_db_block] getInsts]] $count"
  exit
}

# Read the corner's libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link both levels
puts "Progress: linking goral_chip with goral_qe"
read_verilog $::env(FLAT_CHIP_NETLIST)
read_verilog $::env(FLAT_QE_NETLIST)
link_design goral_chip

# Count leaf instances that have no timing model
set leaves 0
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unmodelled [get_full_name $cell]
  }
}
puts "LINK $leaves [llength $unmodelled] [lrange $unmodelled 0 4]"

# Read each level's parasitics with the divider that its file declares
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
puts "Progress: reading parasitics"
read_parasitics $::env(FLAT_CHIP_SPEF)
read_parasitics $::env(FLAT_QE_SPEF) -path u_qe

# Constrain with the chip's mode, as sign-off reads it
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Count the loaded nets that no SPEF annotates
set unwired [dict merge [read_unwired_nets $::env(FLAT_CHIP_UNWIRED)] [read_unwired_nets $::env(FLAT_QE_UNWIRED)]]
set missing [unannotated_loaded_nets $::env(FLAT_PATHS).annotation $unwired]
puts "ANNOTATION [llength $missing] [lrange $missing 0 4]"

# Write the clk_core sinks instead of slack, for the clock report
# Arrivals are taken without the SDC's OCV derates, as in the report's
# sessions of one level.
if {[info exists ::env(FLAT_SINKS)]} {
  unset_timing_derate
  sta::worst_slack_cmd max
  set clock [get_clocks clk_core]
  set sinks [open $::env(FLAT_SINKS) w]
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
      continue
    }
    puts $sinks [format "FLAT %s %s %.4f %.4f" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    incr count
  }
  set port [sta::get_port_pin [get_ports clk_core]]
  puts $sinks [format "PORT clk_core %.4f" [get_property $port arrival_max_rise]]
  close $sinks
  puts "Progress: $count clk_core sinks written"
  exit
}

# Report slack
puts "Progress: timing [llength [all_registers]] registers"
foreach {check min_max} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set failing [llength [find_timing_paths -path_delay $min_max -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "SLACK %s %.4f %.4f %d" $check $worst $total $failing]
}

# Write the worst paths of each check
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 >> $::env(FLAT_PATHS)
