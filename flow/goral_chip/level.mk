# goral_chip make targets

CHIP_CONFIG = $(CURDIR)/flow/goral_chip/config.mk
CHIP_WORK_HOME = $(CURDIR)/build/flow/goral_chip
CHIP_VARIANT ?= base
CHIP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CHIP_CONFIG) \
  WORK_HOME=$(CHIP_WORK_HOME) NUM_CORES=8
CHIP_RESULTS = $(CHIP_WORK_HOME)/results/ihp-sg13g2/goral_chip

.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-route chip-finish chip-eco chip-cells \
  chip-report chip-final-report chip-gds

chip-synth:
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) synth

chip-floorplan:
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) floorplan

chip-place:
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) place

# Build the tree, delay the scan inputs with the scan constraints, then
# repair and check the out_clk output paths with one corner loaded at a time
# The extra sessions rewrite 4_cts.odb, so a stamp keeps them to one run.
CHIP_RUN = $(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) run
CHIP_CTS_DONE = $(CHIP_RESULTS)/$(CHIP_VARIANT)/goral_cts.done
CHIP_ECO_DONE = $(CHIP_RESULTS)/$(CHIP_VARIANT)/goral_eco.done
chip-cts: $(CHIP_CTS_DONE)
$(CHIP_CTS_DONE):
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) cts
	$(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/scan_hold.tcl RUN_LOG_NAME_STEM=goral_scan_hold
	for corner in fast slow; do \
	  $(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/egress.tcl \
	    RUN_LOG_NAME_STEM=goral_egress_$$corner CORNERS=$$corner || exit 1; \
	done
	touch $@

chip-route: chip-cts
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) route

# Finish, repair the routed chip on its extracted wires, report it again
# and stream the GDS with its seal ring and fill
chip-finish: chip-route
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) finish
	$(MAKE) --no-print-directory chip-eco
	$(MAKE) --no-print-directory chip-gds

# Repair the routed database in the functional and then the scan mode, and
# write it as the fill stage again, so that the flow's final report and GDS
# are taken from the repaired chip.
# Rounds until the extraction is clean. Each round's repair can still
# leave a weak driver on a long net that only the next extraction sees:
# with wire-load models for the changed nets (EST-0027) the clean build of
# release 1.0 read -0.414 ns on the egress select to slice 2 after one
# round, the fourth clean build 0.662 ns of slew at SRAM slices 0 and 2's
# A_ADDR[9] after two, and the fifth -0.338 ns on slice 2's word select
# after three, with rounds four and five at -0.096 and -0.251 ns. The
# changed nets are now estimated from placement (eco.tcl); from the fifth
# build's third round, round four repaired to +0.282 ns by estimate and
# round five's extraction read +0.274 ns and stopped (variant s9eco2,
# runs/clean_build_5.rst). A round whose extraction shows no slack or
# limit miss in either mode stops the loop, and the last round allowed is
# a check alone.
# Ahead of them, the clock pins over the slew limit get a repeater at
# their leaf (clock_leaf.tcl), from the typical corner's extraction.
CHIP_ECO_ROUNDS ?= 1 2 3 4 5 6
chip-eco: $(CHIP_ECO_DONE)
$(CHIP_ECO_DONE):
	$(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/extract.tcl RUN_LOG_NAME_STEM=goral_extract_0
	$(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/clock_leaf.tcl RUN_LOG_NAME_STEM=goral_clock_leaf CORNERS=typ
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) do-6_report
	$(MAKE) --no-print-directory chip-eco-rounds
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) do-gds
	touch $@

CHIP_ECO_CLEAN = $(CHIP_RESULTS)/$(CHIP_VARIANT)/goral_eco_clean
.PHONY: chip-eco-rounds
chip-eco-rounds:
	@last=$(lastword $(CHIP_ECO_ROUNDS)); \
	for round in $(CHIP_ECO_ROUNDS); do \
	  $(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/extract.tcl RUN_LOG_NAME_STEM=goral_extract_$$round || exit 1; \
	  if [ $$round = $$last ]; then ECO_CHECK_ONLY=1; else ECO_CHECK_ONLY=0; fi; \
	  $(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/eco.tcl RUN_LOG_NAME_STEM=goral_eco_$$round \
	    ECO_MODE=func ECO_CHECK_ONLY=$$ECO_CHECK_ONLY || exit 1; \
	  $(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/eco.tcl RUN_LOG_NAME_STEM=goral_eco_scan_$$round \
	    ECO_MODE=scan ECO_CHECK_ONLY=$$ECO_CHECK_ONLY || exit 1; \
	  if [ -f $(CHIP_ECO_CLEAN)_func ] && [ -f $(CHIP_ECO_CLEAN)_scan ]; then \
	    echo "ECO: clean on the extraction of round $$round"; exit 0; \
	  fi; \
	  if [ $$round = $$last ]; then \
	    echo "ECO: slack or limit misses left after round $$round, see goral_eco_$$round.log"; exit 0; \
	  fi; \
	  $(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) do-6_report || exit 1; \
	done

# Area recovery trial on a finished variant, outside the default flow
# Cells on paths with setup slack above the margin are downsized on the
# extracted wires, the tree is kept, and the chip is reported again.
CHIP_RECOVER_PERCENT ?= 100
CHIP_RECOVER_MARGIN ?= 0.15
.PHONY: chip-recover
chip-recover:
	$(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/extract.tcl RUN_LOG_NAME_STEM=goral_extract_recover
	$(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/eco.tcl RUN_LOG_NAME_STEM=goral_eco_recover \
	  ECO_MODE=recover ECO_RECOVER_PERCENT=$(CHIP_RECOVER_PERCENT) ECO_RECOVER_MARGIN=$(CHIP_RECOVER_MARGIN)
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) do-6_report

# Add the seal ring and fill to the GDS alone
# The kit's sealring.py draws the ring, fill.py copies it into the top cell
# and fills Activ, GatPoly and Metal1 to Metal5, and the kit's filler.py adds
# its metal squares where room is left and fills the top metals. The kit's
# own Activ fill takes too long on a die of this size.
CHIP_GDS_DIR = $(CHIP_RESULTS)/$(CHIP_VARIANT)
CHIP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
CHIP_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
chip-gds:
	$(CHIP_KLAYOUT) -r $(CHIP_KIT_SCRIPTS)/sealring.py -rd width=3100 -rd height=3100 \
	  -rd output=$(CHIP_GDS_DIR)/sealring.gds
	$(PYTHON_EXE) $(CURDIR)/flow/goral_chip/fill.py --gds $(CHIP_GDS_DIR)/6_final.gds \
	  --sealring $(CHIP_GDS_DIR)/sealring.gds --out $(CHIP_GDS_DIR)/goral_chip_front.gds
	$(CHIP_KLAYOUT) -r $(CHIP_KIT_SCRIPTS)/filler.py -rd output_file=$(CHIP_GDS_DIR)/goral_chip.gds \
	  -rd no_activ $(CHIP_GDS_DIR)/goral_chip_front.gds

# Report the routed chip one corner a session, and draw it
CHIP_FINAL_PICTURE ?= $(CHIP_WORK_HOME)/reports/ihp-sg13g2/goral_chip/$(CHIP_VARIANT)/goral_final.png
chip-final-report:
	for corner in slow fast; do \
	  $(CHIP_RUN) RUN_SCRIPT=$(CURDIR)/flow/goral_chip/final.tcl \
	    RUN_LOG_NAME_STEM=goral_final_$$corner CORNERS=$$corner || exit 1; \
	done
	$(PYTHON_EXE) $(CURDIR)/flow/goral_chip/picture.py \
	  --def $(CHIP_RESULTS)/$(CHIP_VARIANT)/6_final.def \
	  $(addprefix --lef ,$(CHIP_PICTURE_LEFS)) --png $(CHIP_FINAL_PICTURE) --size 600

# Report timing, cells and channel densities after placement, and draw the
# placed chip
CHIP_PICTURE ?= $(CHIP_WORK_HOME)/reports/ihp-sg13g2/goral_chip/$(CHIP_VARIANT)/goral_place.png
CHIP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(or $(QE_LEF),$(or $(QE_VIEWS),$(CURDIR)/build/flow/goral_qe/views)/goral_qe.lef)
chip-report:
	$(CHIP_ORFS) FLOW_VARIANT=$(CHIP_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/goral_chip/report.tcl RUN_LOG_NAME_STEM=goral_report
	$(PYTHON_EXE) $(CURDIR)/flow/goral_chip/picture.py \
	  --def $(CHIP_RESULTS)/$(CHIP_VARIANT)/goral_place.def \
	  $(addprefix --lef ,$(CHIP_PICTURE_LEFS)) --png $(CHIP_PICTURE) --size 600

# Synthesize at each LINE_ENTRIES setting and count the standard cells
# (pads, corners and macros left out). ABC's buffers are removed at the
# floorplan, so they are counted apart.
chip-cells:
	@for entries in 3 4 5 6; do \
	  echo "Synthesizing goral_chip at LINE_ENTRIES $$entries"; \
	  $(CHIP_ORFS) FLOW_VARIANT=entries$$entries LINE_ENTRIES=$$entries synth || exit 1; \
	done
	@for entries in 3 4 5 6; do \
	  stat=$(CHIP_WORK_HOME)/reports/ihp-sg13g2/goral_chip/entries$$entries/synth_stat.txt; \
	  cells=$$(awk '/=== design hierarchy ===/ {exit} $$3 ~ /^sg13g2_/ && $$3 !~ /IOPad|Corner/ {sum += $$1} END {print sum + 0}' $$stat); \
	  buffers=$$(awk '/=== design hierarchy ===/ {exit} $$3 ~ /^sg13g2_buf_/ {sum += $$1} END {print sum + 0}' $$stat); \
	  echo "LINE_ENTRIES $$entries: $$cells standard cells, $$buffers of them buffers"; \
	done
