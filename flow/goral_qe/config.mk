# goral_qe flow settings

export DESIGN_NAME = goral_qe
export PLATFORM = ihp-sg13g2

GORAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
QE_DIR := $(GORAL_ROOT)/flow/goral_qe
LIB_DIR := $(GORAL_ROOT)/flow/lib

# Sources and constraints
QE_RTL ?= $(sort $(wildcard $(GORAL_ROOT)/rtl/qe/*.sv))
export VERILOG_FILES = $(QE_RTL) $(sort $(wildcard $(GORAL_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(GORAL_ROOT)/constraints/goral_qe_func.sdc
export GORAL_SDC = $(SDC_FILE)
export GORAL_ROOT
export PLATFORM_TCL = $(QE_DIR)/setup.tcl
export LAYER_PARASITICS_FILE = $(QE_DIR)/parasitics.tcl

# Kit SRAMs, with every view taken from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export QE_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(QE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(QE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(QE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Corners, slow for setup and fast for hold
# The kit characterises the SRAMs' fast corner at -55 C, and the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(QE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(QE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(QE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9645
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
export DIE_AREA = 0 0 1100 800
export CORE_AREA = 4.8 3.78 1094.88 793.8
export MAKE_TRACKS = $(LIB_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LIB_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(QE_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(QE_DIR)/floorplan.tcl
# floorplan.tcl places and fixes every macro, so the automatic macro placer
# that ORFS runs next only finds fixed macros. It is given the keep-out
# width as its halo, or it would reserve room that the block does not have.
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(QE_DIR)/rows.tcl
export PDN_TCL = $(QE_DIR)/pdn.tcl

# Placement
# Slew and load are repaired 30% inside their limits here and at global
# route. Without that margin the path memory's pins read up to 36% over
# their Liberty limits at sign-off.
export PLACE_DENSITY = 0.72
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export PRE_IO_PLACEMENT_TCL = $(QE_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(QE_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(LIB_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(QE_DIR)/guard.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Clock tree
# Buffers 300 um apart and leaf clusters 80 um across give four or five
# levels and about 1.3 ns of insertion at the slow corner, against 1.6 ns
# and nine levels at the stock 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(QE_DIR)/sram_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(QE_DIR)/clock.tcl
# Sign-off's maximum RC read the routed block's worst path 0.18 ns slower
# than the flow's own extraction, so setup is repaired with 0.25 ns in hand.
export SETUP_SLACK_MARGIN = 0.25
export HOLD_SLACK_MARGIN = 0.08

# Routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(QE_DIR)/route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export OR_SEED = 7
