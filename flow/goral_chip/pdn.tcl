# goral_chip power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_sram_supplies
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring
# The kit's recommended rule TM2.bR asks 5.0 um beside a TopMetal2 line
# wider than 5.0 um over a parallel run of more than 50 um. The two 10 um
# bands run beside each other along every side, so they are 5.0 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads

# Core straps
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# Metal5 straps, a VSS and VDD pair every 20 rows
# Each strap is centred in its row, clear of the via stacks on both rails.
# pdngen drops a rail via stack whose Metal5 pad overlaps a strap and cannot
# join Metal5 to rails that run the same way, so the straps are joined to
# TopMetal1 alone. They stop at the core edge, clear of the pad signals.
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -spacing 2.38 -pitch 75.6 -offset 1.89

# Add a VDD strap to the channel between the SRAM columns
# The 40 um channel (die x 1399 to 1439) holds only a VSS strap of the
# regular pitch. pdngen repairs it with a VDD strap when the grid has no
# Metal5, but with the Metal5 straps its repair fails (PDN-0179), so the
# strap is placed here, 4.1 um west of the VSS strap.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -pitch 75.6 -offset 1063.9 \
  -number_of_straps 1 -nets VDD

# Join the layers
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the SRAM grids
sram_grid sram $::chip_sram_master

# Queue engine grid
# goral_qe brings its supply up to TopMetal1 pins, so the core's TopMetal2
# straps are joined to them with vias alone.
define_pdn_grid -name qe -macro -cells goral_qe -grid_over_boundary \
  -voltage_domains CORE -halo 0.0
add_pdn_connect -grid qe -layers {TopMetal1 TopMetal2}
