# Bolero-SPT settings for OpenROAD-flow-scripts

# Design
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = bolero_spt
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Kit and corners
# Flops and clock buffers come from the first threshold named, so LVT goes first.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# The platform overwrites DONT_USE_CELLS, so the top Makefile passes this list
# on make's command line. DFFHQx4 is barred because it has no scan twin, which
# leaves DFFHQNx1 and its twin SDFHx1. The instantiated ICGx1 gates stay.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1149
# The stock adder map and ABC inside synth map the 32-bit sums to ripple
# chains (placed WNS -389 ps against -67 ps with these settings).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The core is derived in the specification, section Floorplan (Core size).
# The core is 860 rows high, so that the pins of the north macros, flush with
# its top edge, fall on the M4 tracks (a row count of 4 modulo 8).
export DIE_AREA = 0 0 375.84 236.52
export CORE_AREA = 2.16 2.16 373.68 234.36
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/regions.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_finish.tcl

# Clock tree

# Routing

# Finishing
