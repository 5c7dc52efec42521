# Clock sink arrivals of one level

# Read one corner and the database
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# Read the extracted parasitics, or estimate them from placement
source [file join [file dirname [info script]] parasitics.tcl]
if {$::env(CLOCK_SPEF) ne ""} {
  read_layout_spef $::env(CLOCK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "Progress: parasitics estimated from placement"
}

# Constrain in func mode
# Arrivals are reported without the SDC's OCV derates, which belong to the
# timing checks and not to the tree.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
# goral_qe alone can be read as its timing views are written, without a
# driving cell on its ports, so that its arrivals count from an ideal edge
# at its clock pin as the views' clock tree paths do
if {[info exists ::env(CLOCK_VIEWS_FRAME)] && $::env(CLOCK_VIEWS_FRAME)} {
  set ::writing_views 1
}
foreach sdc $::env(CLOCK_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
unset_timing_derate

# Count the loaded nets that the SPEF leaves out
if {$::env(CLOCK_SPEF) ne ""} {
  set missing [unannotated_loaded_nets $::env(CLOCK_SINKS).annotation]
  puts "ANNOTATION [llength $missing] [lrange $missing 0 4]"
}

# Find every arrival before the first query
sta::worst_slack_cmd max

# Write each clk_core sink with its arrival and place
set clock [get_clocks clk_core]
set sinks [open $::env(CLOCK_SINKS) w]
set count 0
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  puts $sinks [format "SINK %s %s %.4f %.4f %.1f %.1f" [get_full_name $pin] [get_property $cell ref_name] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr count
}

# Write the clock port's own arrival, which holds the board driver's delay
set port [sta::get_port_pin [get_ports clk_core]]
puts $sinks [format "PORT clk_core %.4f" [get_property $port arrival_max_rise]]

# Write the out_clk pad input, found from the port, and the divider
# that drives it through buffers
if {[llength [get_ports -quiet out_clk]]} {
  foreach pin [get_pins -of_objects [get_nets out_clk]] {
    set input [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/c2p]
    if {[llength $input]} {
      puts $sinks [format "PAD %s %.4f %.4f" [get_full_name $input] \
        [get_property $input arrival_max_rise] [get_property $input arrival_max_fall]]
      set driver [sta::sta_to_db_pin $input]
      while {1} {
        set source NULL
        foreach iterm [[$driver getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set source $iterm
          }
        }
        if {$source eq "NULL"} {
          break
        }
        set inst [$source getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          puts $sinks "DIVIDER [$inst getName]/CLK"
          break
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          break
        }
        set driver [$inst findITerm A]
      }
    }
  }
}
close $sinks
puts "Progress: $count clk_core sinks written"
