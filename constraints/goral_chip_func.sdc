# goral_chip functional mode

# Core clock
create_clock -name clk_core -period 9.645 [get_ports clk_core]

# Ingress bus clock
create_clock -name in_clk -period 15.150 [get_ports in_clk]

# Ring clock
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]

# Forwarded egress clock
# The divider register drives the out_clk pad directly, so the pad is the
# gate after the register and the clock is created at its outside pin. The
# tree builder crashes on a clock created at the register's own output.
create_generated_clock -name out_clk -source [get_ports clk_core] -divide_by 2 [get_ports out_clk]

# Clock margins
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Functional mode
# Scan is off in functional mode, so the test clock muxes pass the pad
# clocks and the reset synchronizers drive the flops.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en in sign-off only
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static in functional mode. The flow leaves it free so that
  # the shift paths get hold repair, and sign-off holds it at 0.
  set_case_analysis 0 [get_ports scan_en]
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Ingress bus
set ingress_ports [get_ports {in_data[*] in_soc in_valid in_parity}]
set_input_delay -clock in_clk -max 8.7 $ingress_ports
set_input_delay -clock in_clk -min 0.0 $ingress_ports

# Egress bus
set egress_ports [get_ports {out_data[*] out_soc out_valid out_parity}]
set_output_delay -clock out_clk -max 9.6 $egress_ports
set_output_delay -clock out_clk -min 0.0 $egress_ports

# The egress registers load only on the clk_core edge on which out_clk
# rises, so the board samples each word a whole out_clk period after it
# leaves. Hold stays on the launching edge.
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks out_clk]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks out_clk]

# Register ring
set_input_delay -clock ring_clk -max 32.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 32.0 [get_ports {ring_out alarm}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out alarm}]

# Chip reset
# rst_n is asynchronous to every clock. Its paths into the reset
# synchronizers are bounded to one core period and carry no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ingress FIFO crossings
# The FIFO words and the Gray write pointer cross from in_clk to clk_core,
# and the Gray read pointer and the ready flags cross back. They meet
# two-flop synchronizers or words held still until the pointer has crossed,
# so each is bounded to one core period and has no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk_core]
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks in_clk]

# Register ring crossings
# Ring frames reach clk_core through a synchronized handshake, with the frame
# held still while the request crosses, and the responses go back the same
# way. Each crossing is bounded to one core period and has no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
