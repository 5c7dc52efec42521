# goral_chip clock and hold figures

# Return the rising arrival (ns) of clk_core at a pin at one corner, midway
# between the early and the late arrival. Clock pins and the out_clk pad
# input are read alike. Paths of the generated out_clk are left out.
proc chip_arrival {pin corner} {
  set object [get_pins $pin]
  get_property $object arrival_max_rise
  set times {}
  foreach vertex [$object vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk_core" && [lindex $tag 4] eq "^"
            && ![string match *genclk* $tag]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    error "clk_core does not reach $pin at $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

# Return the clock pins of the standard-cell registers on clk_core, less the
# out_clk divider. all_registers passes the test clock muxes whatever their
# case analysis, so the registers of the other clocks are taken out.
proc chip_flop_pins {} {
  set other [dict create]
  foreach pin [all_registers -clock [get_clocks {in_clk ring_clk}] -clock_pins] {
    dict set other [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[dict exists $other [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} continue
    if {[get_full_name $cell] eq [chip_divider]} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Return the mean rising arrival of clk_core (ns) over some pins
proc chip_mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [chip_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return the pin ahead of a flop's branch: the CLK pin of the clock gate
# above it, or for a free flop the input of the buffer that drives the
# register tree or a region's tree
proc chip_branch_input {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  while {1} {
    set driver {}
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load direction] eq "output"} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      error "no clock driver above $pin"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *gcp* [get_property $cell ref_name]]} {
      return [get_full_name $cell]/CLK
    }
    if {[get_full_name $net] eq "clock_root_regs" || [string match clock_region_*_regs_root_net [get_full_name $net]]
        || ![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return [get_full_name $cell]/A
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
}

# Return the output pin that drives a pin's net
proc chip_pin_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  error "no driver on the net of $pin"
}

# Return the flop that drives the out_clk pad, through any buffers
proc chip_divider {} {
  set pin [get_pins u_pad_e*_out_clk/c2p]
  while {1} {
    set driver {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "output"} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      error "no driver on the out_clk pad input"
    }
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
}

# Return an SRAM's internal clock delay (ns) at one corner, read from its
# Liberty as the address hold constraint at the smallest slews
proc chip_sram_delay {corner} {
  set variable [string toupper $corner]_LIB_FILES
  foreach file $::env($variable) {
    if {![string match "*/${::chip_sram_master}_*" $file]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    set hold [string first hold_rising $text [string first "bus(A_ADDR)" $text]]
    regexp -start $hold {values\s*\(\s*"([-0-9.]+)} $text -> delay
    return $delay
  }
  error "no $corner Liberty for $::chip_sram_master"
}

# Return the arrival that each early sink is balanced to (ns): its pin, the
# arrival, and the offset that it needs ahead of the flops
proc chip_early_sinks {corner} {
  set sinks {}
  set sram_delay [chip_sram_delay $corner]
  foreach inst [macros_of $::chip_sram_master] {
    lappend sinks [list [$inst getName]/A_CLK sram $sram_delay]
  }
  lappend sinks [list $::chip_qe_instance/clk_core qe [dict get $::chip_qe_insertion $corner]]
  lappend sinks [list [get_full_name [get_pins u_pad_e*_out_clk/c2p]] out_clk 0.0]
  return $sinks
}

# Write the clock report of each sink group at some corners
# The window spans the flops, each SRAM pin with its internal delay and the
# out_clk pad input. goral_qe is shown with its own insertion added but kept
# out of the window, since its flops are judged in its own run.
proc chip_clock_report {corners file} {
  set channel [open $file w]
  set header [format "%-6s %-34s %5s %7s %7s %7s %7s %9s" \
    Corner Group Sinks Min Mean Max Offset Effective]
  puts $channel $header
  set flops [chip_flop_pins]
  foreach corner $corners {
    set times [lmap pin $flops {chip_arrival $pin $corner}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lines [list [format "%-6s %-34s %5d %7.3f %7.3f %7.3f %7s %9s" \
      $corner flops [llength $flops] $least $mean $most - -]]
    set earliest $least
    set latest $most
    set insertion $most
    foreach sink [chip_early_sinks $corner] {
      lassign $sink pin kind offset
      set arrival [chip_arrival $pin $corner]
      set effective [expr {$arrival + $offset}]
      if {$kind ne "qe"} {
        set earliest [expr {min($earliest, $effective)}]
        set latest [expr {max($latest, $effective)}]
      }
      if {$kind eq "sram"} {
        set insertion [expr {max($insertion, $arrival)}]
      }
      lappend lines [format "%-6s %-34s %5d %7.3f %7.3f %7.3f %7.3f %9.3f" \
        $corner $pin 1 $arrival $arrival $arrival $offset $effective]
    }
    lappend lines [format "%-6s %-34s %5s %7.3f %7s %7.3f %7s %9.3f" \
      $corner "window (skew)" - $earliest - $latest - [expr {$latest - $earliest}]]
    lappend lines [format "%-6s %-34s %5s %7s %7s %7.3f %7s %9s" \
      $corner "insertion, flops and SRAMs" - - - $insertion - -]
    foreach line $lines {
      puts $channel $line
      puts "Clock report: $line"
    }
  }
  close $channel
}

# Print the hold buffers that repair_timing added, and the delay cells ahead
# of the egress pads, against the standard-cell area
proc chip_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [lindex [split [$inst getName] /] end]
    if {[string match hold* $name] || [string match *_hold* $name]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set total [dict get [cell_counts] area]
  puts [format "Hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $count $area [expr {100.0 * $area / $total}] $total]
}

# Return the registers behind a clock mux
proc chip_mux_registers {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 51 "No clock mux $name."
  }
  set nets [list [[$inst findITerm X] getNet]]
  set seen [dict create]
  set registers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(sdf|df|dll|dlh)} [[$load getMaster] getName]]} {
        lappend registers [$load getName]
        continue
      }
      foreach output [$load getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend nets $next
      }
    }
  }
  return [lsort -unique $registers]
}

# Leave hold inside each clock domain out of a scan-mode session
proc chip_scan_domain_holds {} {
  set domain [dict create]
  foreach name [chip_mux_registers u_clock_reset/u_in_clk_mux/u_cell] {
    dict set domain $name in_clk
  }
  foreach name [chip_mux_registers u_clock_reset/u_ring_clk_mux/u_cell] {
    dict set domain $name ring_clk
  }
  set groups [dict create in_clk {} ring_clk {} clk_core {}]
  foreach cell [all_registers] {
    set name [[sta::sta_to_db_inst $cell] getName]
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "clk_core"}]
    dict lappend groups $clock $cell
  }
  dict for {clock cells} $groups {
    puts "Scan hold: [llength $cells] $clock registers"
    set_false_path -hold -from $cells -to $cells
  }
}
