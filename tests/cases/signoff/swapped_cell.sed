# First two-input NAND of the chip's netlist drawn as a NOR
# Expected failure: synth/test=latency

0,/^ *sg13g2_nand2_1 /s/^\( *\)sg13g2_nand2_1 /\1sg13g2_nor2_1 /
