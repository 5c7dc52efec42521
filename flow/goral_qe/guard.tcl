# goral_qe input guards, after detailed placement

# Join the resized cells to the supply nets
source $::env(GORAL_ROOT)/flow/lib/connect.tcl

# Guard the input pins
# The chip sees goral_qe through an abstract with no antenna values, so a
# chip wire that reaches an input pin ahead of its driver charges the gates
# inside unseen. A diode beside each input pin takes that charge, but only
# if it is joined to the pin below the chip wire's layer. Placed before the
# global route, as in the first clean builds, the diodes found the band along
# the pins full of hold buffers and were legalized 35 to 142 um away, and
# the stricter antenna deck found ten input gates up to a ratio of 511 on
# Metal4 (runs/antenna_strict.rst). Here they are placed before the tree
# and its hold repair, and fixed. The clock port's diode waits for the
# tree (flow/goral_qe/route.tcl), whose builder would take it for a sink.
guard_block_inputs sg13g2_antennanp later
detailed_placement
fix_block_input_guards
global_connect
check_placement -verbose
