# goral_chip flow settings

CHIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CHIP_FLOW_DIR := $(CHIP_ROOT)/flow/goral_chip
export CHIP_ROOT

export DESIGN_NAME = goral_chip
export DESIGN_NICKNAME = goral_chip
export PLATFORM = ihp-sg13g2

# Design sources
# goral_qe is read for its ports only and kept as a black box.
CHIP_VERILOG_FILES ?= $(sort $(wildcard $(CHIP_ROOT)/rtl/lib/*.sv)) \
                      $(sort $(wildcard $(CHIP_ROOT)/rtl/chip/*.sv)) \
                      $(sort $(wildcard $(CHIP_ROOT)/rtl/qe/*.sv))
export VERILOG_FILES = $(CHIP_VERILOG_FILES)
export SDC_FILE = $(CHIP_ROOT)/constraints/goral_chip_func.sdc
export CHIP_SDC_FILE = $(SDC_FILE)

# Macro views
# The SRAM views are the kit's own. goral_qe's come from the partition's
# flow, or from the command line until it writes them.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1024X64 = RM_IHPSG13_1P_1024x64_c2_bm_bist
QE_VIEWS ?= $(CHIP_ROOT)/build/flow/goral_qe/views
QE_LEF ?= $(QE_VIEWS)/goral_qe.lef
QE_LIB_SLOW ?= $(QE_VIEWS)/goral_qe_slow.lib
QE_LIB_FAST ?= $(QE_VIEWS)/goral_qe_fast.lib
QE_LIB_TYP ?= $(QE_VIEWS)/goral_qe_typ.lib

export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM_1024X64).lef $(QE_LEF)
QE_GDS ?= $(CHIP_ROOT)/build/flow/goral_qe/results/ihp-sg13g2/goral_qe/base/6_final.gds
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SRAM_1024X64).gds $(QE_GDS)
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM_1024X64)_slow_1p08V_125C.lib $(QE_LIB_SLOW)
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM_1024X64)_fast_1p32V_m55C.lib $(QE_LIB_FAST)
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(SRAM_1024X64)_typ_1p20V_25C.lib $(QE_LIB_TYP)

# Shared procedures and floorplan settings for every stage
export PLATFORM_TCL = $(CHIP_FLOW_DIR)/setup.tcl
CHIP_LIB_DIR = $(CHIP_ROOT)/flow/lib

# Wire parasitics fitted to the kit's extraction, one set a corner
export LAYER_PARASITICS_FILE = $(CHIP_FLOW_DIR)/parasitics.tcl

# Timing corners
# Synthesis also reads the engine's SRAM views, so that the shared SRAM
# wrappers elaborate although goral_qe stays a black box.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES) \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
LINE_ENTRIES ?= 4
export VERILOG_TOP_PARAMS = LINE_ENTRIES $(LINE_ENTRIES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = goral_qe
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Input pads must never be used as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
# The ten SRAMs take 2.284 mm2 and the placed cells of both levels about
# 0.74 mm2, so 52% utilization needs a square core of about 5.8 mm2. The
# plan's side of 2390 um is kept as 2390.4 x 2388.96 um (4980 sites, 632
# rows, 5.711 mm2), which reads 52.9%. Each side of the pad ring takes 70 um
# of seal-ring offset, 70 um of bond pad and 180 um of pad, 320 um in all,
# and 34.8 um between the pads and the core hold the 29 um core ring. The
# die is then 2390.4 + 2 x (320 + 34.8) = 3100 um a side. The pad ring alone
# would need 24 x 80 um of pads, 2 x 180 um of corners and 2 x 140 um of
# offset, 2560 um, so utilization sets the die.
export DIE_AREA = 0 0 3100 3100
export CORE_AREA = 354.72 355.32 2745.12 2744.28
export FOOTPRINT_TCL = $(CHIP_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(CHIP_LIB_DIR)/tracks.tcl
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_NAME = bondpad_70x70
export IO_BONDPAD_SIZE = 70
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(CHIP_FLOW_DIR)/scan.tcl
# floorplan.tcl fixes every macro, so the macro placer that ORFS runs next
# finds nothing to move. Its halo is the keep-out width, or it would reserve
# room that the core does not have.
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(CHIP_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven global placement aborts in the resizer's required-time
# search (RequiredCmp::requiredsSave) once out_clk is a generated clock, so
# placement is driven by wire length and the resizer repairs timing after it.
export GPL_TIMING_DRIVEN = 0
export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN = 0.08
# Repair slew and load 30% inside their limits
# Routed nets across the SRAM rows came out far longer than their estimate,
# and a size-1 buffer or gate at its limit then had slews of 2 to 4 ns.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export SKIP_REPORT_METRICS = 1
# Scan chains are stitched by location once the flops are placed.
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW_DIR)/stitch.tcl
export PRE_RESIZE_TCL = $(CHIP_FLOW_DIR)/resize.tcl
export POST_RESIZE_TCL = $(CHIP_LIB_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(CHIP_LIB_DIR)/connect.tcl
export PRE_DETAIL_PLACE_TCL = $(CHIP_FLOW_DIR)/regions.tcl
# Long-wire buffers that the resizer drops over goral_qe or an SRAM must
# move up to half the macro's width or height (um) to find a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 600}
# The placement optimizer after legalization leaves cells overlapping and off
# the sites inside the regions (DPL-0033), so it is not run.
export ENABLE_DPO = 0

# Clock tree
export PRE_CTS_TCL = $(CHIP_FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export POST_CTS_TCL = $(CHIP_FLOW_DIR)/balance.tcl
# Hold margin (ns) that the out_clk output paths are repaired to at the
# fast corner. The pads fall 0.2 ns faster than they rise, and the routed
# chip lost 0.16 ns against a margin of 0.10.
export EGRESS_HOLD_MARGIN = 0.40
# Hold and removal margin (ns) of the scan-mode input paths at both corners
export SCAN_HOLD_MARGIN = 0.15
# Hold margin (ns) of each chain's scan input at its first flop, at both
# corners. The routed tree arrives later than placement estimates show.
export SCAN_INPUT_HOLD_MARGIN = 0.40
# Hold margin (ns) of the scan-mode chain links at both corners
# The routed chip missed them by up to 0.3 ns after a repair with the
# functional constraints alone, as the routed clock arrivals moved.
export SCAN_SHIFT_HOLD_MARGIN = 0.30

# Routing
export FASTROUTE_TCL = $(CHIP_LIB_DIR)/routing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/route.tcl
# Balance the tree again on the global route, after its repair
export POST_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/rebalance.tcl
# Repair on the global route as well as after the routed extraction
# Nets across the SRAM rows detour round them, so a repair on placement
# estimates left 226 slew and 150 load misses and -0.67 ns of hold for the
# routed repair, whose new repeaters were then timed from placement again.
# eco.tcl repairs what the global route leaves, on sign-off's extraction.
export SKIP_INCREMENTAL_REPAIR = 0
# Give the router up to 100 extra rounds against overflow
# The 25 um channel between goral_qe and the north-west SRAM opens onto the
# engine's control pins, and its mouth kept 43 overflows after the stock 30
# rounds (it took 18 in the run before).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export OR_SEED = 7

# Finishing
# Routed stage that extract.tcl reads, before the repair of the routed chip
export EXTRACT_STAGE = 6_final
# Decap cells break M1.b next to some cells, so the rows are filled with
# plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
