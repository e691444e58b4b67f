# Bolero-SPT settings for OpenROAD-flow-scripts

# Reports
# The stock metrics reports take minutes a stage at this size, and sign-off
# and our own scripts give the figures that count.
export SKIP_REPORT_METRICS = 1

# Design
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = bolero_spt
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The flow leaves scan_en and scan_mode free (see the SDC), and later stages
# read the SDC again under its own name, since ORFS unsets SDC_FILE.
export FLOW_TEST_FREE = 1
export FUNC_SDC = $(SDC_FILE)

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
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_fanout.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_global.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_finish.tcl

# Clock tree
# core_clk's tree is built by flow/clock_tree.tcl before the tree builder
# runs, and the builder only builds ev_clk. The timing repair runs in the
# hook once the SDC has been read against the tree.
# The router keeps clock nets that drive clock cells (lines, hubs, branches,
# pads) on M6 and M7 and routes the nets to the flops as signals.
# flow/clock_tree.tcl sets the range, since the balance routes the block.
# With lines at five times the width, the global route on M6 and M7 alone
# did not converge (still in its extra iterations after 21 minutes); the
# lines now take the kit's width.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The builder's repair of long clock wires works on every clock net, and it
# put 37 buffers into core_clk's lines of 230 um after the balance, so it is
# left out. ev_clk's tree lies within 20 um of its pin.
export CTS_ARGS = -clk_nets ev_clk -sink_clustering_enable \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_size 30 -sink_clustering_max_diameter 60
# Links of a scan chain on one clock leaf have about 13 ps of hold slack at
# FF, so a larger margin would buffer every one of them.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# Routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_repair.tcl
# A marker report after every detailed-route iteration shows where the router
# stalls long before it ends.
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1

# Finishing
# The repair on the routed database routes every net again, which moves the
# worst setup endpoint by 13 to 23 ps (route-6, route-9). The last misses are
# mended by threshold swaps on the routed database (flow/touchup.tcl), which
# the fill step runs since this design takes no metal fill.
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/finish_touchup.tcl
