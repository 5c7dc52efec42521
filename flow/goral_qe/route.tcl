# goral_qe global route setup

# Set the layers and their adjustments
source $::env(GORAL_ROOT)/flow/lib/routing.tcl

# Guard the clock port
# The other input pins got their diodes after detailed placement
# (flow/goral_qe/guard.tcl). The clock port's waits for the tree, so that
# the tree builder does not take it for a sink.
guard_block_inputs sg13g2_antennanp only

# Buffer slow SRAM inputs
# Single-stage gates such as sg13g2_o21ai_1 drive some bit masks straight
# into the path memory. With the 30% slew margin they still read up to
# 0.62 ns at sign-off against the SRAM's limit of 0.595 ns, so every SRAM
# input above 0.36 ns here gets a buffer beside its pin.
estimate_parasitics -placement
buffer_slow_macro_inputs $::env(QE_SRAMS) 0.36 sg13g2_buf_4
global_connect
detailed_placement
check_placement -verbose
