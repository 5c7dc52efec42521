# Goral-QM queue engine partition
include = "signoff/goral_qe.limits.toml"
design = "designs/goral_qe.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# The partition is tested inside the chip's bench, whose pad cells are
# modelled from the kit's I/O Liberty at each corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/goral_qe_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/goral_qe_scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains 6 and 7 are stitched after placement; the RTL declares their ports and drives scan_out low"

[files]
synth = "build/flow/goral_qe/results/ihp-sg13g2/goral_qe/base/1_2_yosys.v"
odb = "build/flow/goral_qe/results/ihp-sg13g2/goral_qe/base/6_final.odb"
gds = "build/flow/goral_qe/results/ihp-sg13g2/goral_qe/base/6_final.gds"

# Every port is registered on both sides of the boundary. The chip side gets
# 60% of the period because its register may sit up to 2 mm away; the
# partition keeps 40% for a pin buffer and a short wire to its register.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.787]
output_ns = [0.0, 5.787]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the partition's scan interface; no logic inside the engine reads it, and the chip gates the engine's scan inputs with it"

# Each SRAM wrapper is simulated as written. With a mutant drawn inside
# one, the check gates the macro's clock pin with the mutant's select, and
# in its zero-delay run the macro then takes each clk_core edge after the
# registers that drive its address and enables. With no mutant on,
# test=reset_soft then reads the link RAM a cycle late and a cell leaves
# twice at 101 us.
[[mutants.keep]]
module = "sram_1024x16"
reason = "the macro's clock pin, gated by the check, races its clk_core inputs in the zero-delay run"

[[mutants.keep]]
module = "sram_1024x64"
reason = "the macro's clock pin, gated by the check, races its clk_core inputs in the zero-delay run"

[[mutants.keep]]
module = "sram_256x64"
reason = "the macro's clock pin, gated by the check, races its clk_core inputs in the zero-delay run"
