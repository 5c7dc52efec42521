# goral_chip extraction

# Extract a routed stage as sign-off does
# Sign-off gives each cut of Via1 to Via4 20 ohm and scales the kit's
# nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one,
# so one extraction is written again at each corner with its scaled unit.
# This runs in a session of its own, because extraction drops the
# router's patches from the database that it reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(EXTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(CHIP_FLOW_DIR)/parasitics.tcl
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/${stage}.spef
write_spef $nominal
dict for {corner scale} $::chip_rc_scale {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $::env(RESULTS_DIR)/${stage}_$corner.spef
  puts "Wrote $::env(RESULTS_DIR)/${stage}_$corner.spef"
}
