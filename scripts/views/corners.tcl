# View corners

set view_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The flow and sign-off time the standard cells from the platform's Liberty
# (revision 0.1.3), not the kit's libs.ref (revision 0.1.4): so do the views.
if {[info exists ::env(FLOW_HOME)]} {
  set view_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
} else {
  set view_platform /opt/orfs/flow/platforms/ihp-sg13g2/lib
}
set view_srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                RM_IHPSG13_1P_1024x16_c2_bm_bist}

# The kit characterises the SRAMs' fast corner at -55 C, and the cells and
# pads at -40 C.
set view_corners {
  slow {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C spef slow_1p08V_125C}
  typ  {cells typ_1p20V_25C pads typ_1p2V_3p3V_25C srams typ_1p20V_25C spef typ_1p20V_25C}
  fast {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C spef fast_1p32V_m40C}
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

proc corner_libraries {corner {extra {}}} {
  global view_kit view_platform view_srams view_corners
  if {![dict exists $view_corners $corner]} {
    error "unknown corner $corner"
  }
  set names [dict get $view_corners $corner]
  set files [list $view_platform/sg13g2_stdcell_[dict get $names cells].lib \
                  $view_kit/sg13g2_io/lib/sg13g2_io_[dict get $names pads].lib]
  foreach sram $view_srams {
    lappend files $view_kit/sg13g2_sram/lib/${sram}_[dict get $names srams].lib
  }
  return [concat $files $extra]
}

# Load one corner alone
proc read_corner {corner {extra {}}} {
  define_corners $corner
  foreach lib [corner_libraries $corner $extra] {
    read_liberty -corner $corner [need_file $lib]
  }
}

# Read a SPEF with the divider its header declares
# Sign-off writes flat layouts with | as divider, because their instance
# names hold slashes. In a database session the clock tree's names with an
# escaped slash (u_slice\/g_egress) are renamed first, since the reader drops
# that escape. The database on disk is not changed.
proc read_parasitics {spef args} {
  need_file $spef
  set header [open $spef]
  set divider ""
  for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
  }
  close $header
  if {$divider eq ""} {
    error "$spef has no *DIVIDER line"
  }
  if {$divider ne "/" && [llength [info commands ord::get_db_block]]
      && [ord::get_db_block] ne "NULL"} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      set name [$object getName]
      if {[string first "\\/" $name] >= 0} {
        $object rename [string map {"\\/" "/"} $name]
      }
    }
  }
  # Every session has one corner, and read_spef -corner would make a second
  # file replace the first.
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Count the drivers that no SPEF annotates
proc unannotated_drivers {listing} {
  report_parasitic_annotation -report_unannotated > $listing
  set text [read [set stream [open $listing]]]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no annotation summary in $listing"
  }
  return $count
}
