# The out_clk pad driven through an inverter
# Expected failure: out_clk divider fast_1p32V_m40C

# Read the good database
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(CASE_GOOD)

# Find the pad input on port out_clk
set block [ord::get_db_block]
set input NULL
foreach iterm [[[$block findBTerm out_clk] getNet] getITerms] {
  set pin [[$iterm getInst] findITerm c2p]
  if {$pin ne "NULL"} {
    set input $pin
  }
}
if {$input eq "NULL" || [$input getNet] eq "NULL"} {
  puts "Case: no out_clk pad input in $::env(CASE_GOOD)"
  exit 1
}

# Drive the pad input through an inverter
# The clock report finds the divider by walking from the pad input through
# buffers to a register, so an inverter on the way leaves it no divider.
set net [$input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] case_out_clk_inverter]
lassign [[$input getInst] getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block case_out_clk_inverted]
$input disconnect
$input connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
puts "Case: [[$input getInst] getName]/c2p driven through [$inverter getName]"
write_db $::env(CASE_BAD)
