# Goral-QM chip
include = "signoff/goral_chip.limits.toml"
design = "design.json"
patience = 4

[vars]
qe_views = "build/flow/goral_qe/views"
qe_results = "build/flow/goral_qe/results/ihp-sg13g2/goral_qe/base"
chip_results = "build/flow/goral_chip/results/ihp-sg13g2/goral_chip/base"

# The kit's rule TM2.bR as its design rule manual states it; the kit's own
# deck does not flag wide lines side by side (scripts/signoff/tm2_wide_space.drc)
[decks]
own = ["scripts/signoff/tm2_wide_space.drc"]

# the GDS with its seal ring and fill, from make chip-gds
[files]
synth = "$chip_results/1_2_yosys.v"
odb = "$chip_results/6_final.odb"
gds = "$chip_results/goral_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# the hardened queue engine, with views written one corner a session
[[macro]]
name = "goral_qe"
lef = "$qe_views/goral_qe.lef"
gds = "$qe_results/6_final.gds"
lib = { slow = "$qe_views/goral_qe_slow.lib", typical = "$qe_views/goral_qe_typ.lib", fast = "$qe_views/goral_qe_fast.lib" }

# pad cells are timed from the kit's I/O Liberty at each corner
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
sdc = ["constraints/goral_chip_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/goral_chip_scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains, their test_mode gates on the scan inputs and their lockup latches are added after placement; in functional mode the scan-out muxes pass the egress data"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# The board's 10 pF load is above the output pads' own capacitance limit
# (2.63 pF at the slow corner), while their delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_e*_out_*/pad", "u_pad_n*_out_data*/pad", "u_pad_n03_ring_out/pad", "u_pad_n04_alarm/pad"]
reason = "the 10 pF board load on sg13g2_IOPadOut30mA lies beyond its Liberty capacitance limit but inside its delay tables"

# The entry registers of a line slice are clocked through kit clock gates.
# Once Yosys has read the module, Verilator orders the gated clock edge after
# the update of the word-bus registers that feed them, so the slice is
# simulated as written.
[[mutants.keep]]
module = "line_slice"
reason = "gated entry registers race their clk_core data in the zero-delay simulation of the module as Yosys reads it"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.u_frame.request_toggle", "u_control_ring.u_registers.acknowledge_toggle", "u_control_ring.u_registers.alarm_state", "u_ingress_capture.write_gray", "u_ingress_fifo.read_gray", "u_ingress_fifo.read_binary[3]"]
reason = "ring request and acknowledge toggles, the alarm level, and the Gray pointers of the ingress FIFO; synthesis merges the top bit of the read pointer's binary and Gray counts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_clock_reset.u_in_reset.sync_stage2", "u_control_ring.u_registers.core_soft_reset", "u_control_ring.u_registers.ingress_soft_reset", "u_ingress_fifo.fifo_ready"]
reason = "the chip reset pad and the soft reset levels assert each domain's reset asynchronously and are released through that domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_capture.storage"]
to = ["u_ingress_fifo.word_data", "u_ingress_fifo.word_parity", "u_ingress_fifo.word_soc"]
reason = "FIFO words are written on in_clk and read on clk_core only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.u_frame.command_write", "u_control_ring.u_frame.command_data", "u_control_ring.u_frame.command_address"]
to = ["u_control_ring.u_registers.ctl_write", "u_control_ring.u_registers.ctl_wdata", "u_control_ring.u_registers.command_engine", "u_control_ring.u_registers.ctl_addr"]
reason = "a ring command is held on ring_clk from its request toggle until the acknowledge returns, and is read on clk_core after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.u_registers.result_data"]
to = ["u_control_ring.u_frame.fetch_data"]
reason = "a command's result is held on clk_core from its acknowledge toggle until the next command, and is read on ring_clk after the synchronized toggle"
