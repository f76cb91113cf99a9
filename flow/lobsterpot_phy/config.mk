# Lobsterpot-PHY top on ASAP7, with four hardened byte lanes

export PLATFORM = asap7
export DESIGN_NAME = lobsterpot_phy
export DESIGN_NICKNAME = lobsterpot_phy

export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Sources
TOP_VERILOG_FILES ?= $(shell $(FLOW_SCRIPTS)/design_files.py $(PROJECT_DIR) lobsterpot_phy)
# The lane is hardened: its own file stays out, and its Liberty view stands in for the module
export VERILOG_FILES = $(filter-out %/byte_lane.sv,$(TOP_VERILOG_FILES))
export SYNTH_HDL_FRONTEND = slang

TOP_SDC ?= $(PROJECT_DIR)/constraints/lobsterpot_phy.func.sdc
export SDC_FILE = $(TOP_SDC)
export LEVEL_SDC_FILE = $(TOP_SDC)

# Hardened lanes and SRAMs
LANE_RESULTS ?= $(PROJECT_DIR)/build/flow/byte_lane/results/asap7/byte_lane/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_RESULTS)/byte_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_RESULTS)/byte_lane_slow.lib
LANE_GDS ?= $(LANE_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(LANE_RESULTS)/byte_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(LANE_RESULTS)/byte_lane_fast.lib

# Synthesis
# The four lane slices of the DFI pipeline and the training compare are equal logic. Kept as
# modules they are neither merged nor mixed, so each stays above its own lane. SLVT is left to
# timing repair, as in the lane.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_WIDTH = 16
# The nine mismatch counters of a training lane would otherwise become one 144-bit word,
# counts[0]
export SYNTH_MAP_ARRAYS = 1

# Floorplan
export TOP_UTILIZATION = 0.58
export TOP_NORTH_STRIP = 35
export TOP_EDGE_MARGIN = 3.24
export TOP_PORT_BAND = 1.08
export TOP_LANE_CHANNEL = 8
export TOP_PLAIN_CHANNEL = 4
export TOP_WEST_WIDTH = 45
export TOP_SLICE_CELLS = g_slice* u_training/u_lane*
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_post_floorplan.tcl

# Objects that may stay unconstrained: the asynchronous resets have no input delay, since
# set_max_delay bounds their paths, scan_clk is no clock in this mode, the forwarded DFI
# clocks are clock outputs, the lanes' scan outputs are tied low until the chains are
# stitched, and the lanes' views carry no check on their reset pin.
export CONSTRAINT_WAIVERS = rst_n clk_rst_n presetn scan_clk clk_dfi_a clk_dfi_b scan_out* \
  u_lane*/rst_n u_lane*/clk_rst_n
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export SCAN_EXCLUDE = */u_write_pointer/* *u_rst_*/*
export PRE_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/fixed_macros.tcl
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2.16
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# Every port gets a buffer. The serializer and deserializer ports' buffers stand in a band of
# rows between the south edge and the lanes, TOP_PORT_BAND deep, below the lanes' halo.
# The cells fill about 41% of the free rows. At a target density of 0.62 the placer packs the
# north strip to 53% (59 of its 155 10-um bins at 60% or more); at 0.50 the strip holds 47% and
# the global route's demand in it falls on every layer, but the registers spread into the west
# region and the pockets, and the clock step's trees on the lane's routed views spread with them:
# clk_h skew 252.5 ps at SS against 90.4 ps at 0.62 (runs/top-density-trial-1.rst). The flow
# keeps 0.62.
export PLACE_DENSITY = 0.62
# A few cells land over the lanes in global placement, further from a free row than the
# stock 500 sites and 100 rows
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The trunk script places the clk_phy trunk and the divider sets by hand and hands the nets
# below the gates to the tree builder through CTS_ARGS. After the tree the SDC is read again,
# so timing repair sees port budgets that count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# Where each top tree aims after the lane pins, at SS, by domain (design plan, "Top register
# trees"): the lanes' own register means, 120, 127 and 175 ps after the pins in the flat timing
# of the routed lanes
export TOP_LANE_TREE_PS = clk_phy 120 clk_h 127 clk_q 175
# The tree builder's buffers are SLVT: every top tree must reach its lanes' registers at SS from
# its divider gate, and the clock step can delay an early tree but not speed up a late one. With
# the tree builder's own choice (BUFx24 LVT), the shared and synthesis-gate trees came 20 to 100
# ps after their targets (tree-stage trials on the slow corner alone, runs/top-final-6.rst).
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
# In the libraries' unit, which is ps on this platform
export HOLD_SLACK_MARGIN = 15
# With both corners in one session, a divided clock takes the slow corner's latency up to its
# gate at the fast corner too, so hold repair there saw misses of up to 350 ps that a session
# of the fast corner alone does not. The tree and global-route steps repair setup only, and
# hold is repaired on the routed top in sessions of one corner each.
export POST_CTS_REPAIR_ARGS = -setup
export SKIP_INCREMENTAL_REPAIR = 1

# Routing
# The detailed router writes its violations after every pass, so that a run that does not
# converge shows where.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_global_route.tcl
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_pre_final_report.tcl
