# goral_chip scan swap

# Swap before the power grid is built, because scan_replace crashes on a
# database that has one.
swap_scan_flops

# Move the scan enables inside the pad
# The swap joins them to the net of the scan_en port, which at the chip is
# the bond pad's side of the scan_en pad. They belong on the pad's core
# output, or the routers leave them on a pad net that they never route.
set block [ord::get_db_block]
set outside [[$block findBTerm scan_en] getNet]
set inside NULL
foreach iterm [$outside getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set inside [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$inside eq "NULL"} {
  utl::error FLW 40 "No pad core net on scan_en."
}
set moved 0
foreach iterm [$outside getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE"} continue
  $iterm disconnect
  $iterm connect $inside
  incr moved
}
puts "Scan swap: $moved scan enables moved to [$inside getName] inside the scan_en pad"
