# Byte-lane partition on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = byte_lane
export DESIGN_NICKNAME = byte_lane

export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Sources
LANE_VERILOG_FILES ?= $(shell $(FLOW_SCRIPTS)/design_files.py $(PROJECT_DIR) byte_lane)
export VERILOG_FILES = $(LANE_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang

LANE_SDC ?= $(PROJECT_DIR)/constraints/byte_lane.func.sdc
export SDC_FILE = $(LANE_SDC)
export LEVEL_SDC_FILE = $(LANE_SDC)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
# Hierarchy is kept, so that every cell keeps its unit's name for the floorplan, scan and SDC
# queries. SLVT stays out of mapping, which otherwise made 37% of the cells SLVT before any
# repair, against a limit of 35%.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_WIDTH = 16

# Floorplan
export LANE_UTILIZATION = 0.58
# Four rows between the core and the die edge, clear for the pins' wires
export LANE_CORE_MARGIN = 1.08
export TOP_WEST_WIDTH = 45
export TOP_NORTH_STRIP = 35
export TOP_OUTLINE_RATIO = 3.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_post_floorplan.tcl
# rst_n and clk_rst_n have no input delay, since set_max_delay bounds its paths
export CONSTRAINT_WAIVERS = rst_n clk_rst_n
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/lane_pins.tcl
export SCAN_EXCLUDE = */u_write_pointer/* *u_rst_*/*
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_enable_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/lane_post_place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The SDC is read again once the tree is built, so timing repair sees port budgets that count
# from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair after the tree took more than 10,000 buffers at a 15 ps margin, most of them on
# scan-in pins where a flop's output runs straight to its neighbour, and stopped at the
# resizer's share of the instances (RSZ-0060). With the kit's hold buffers and a 10 ps margin
# it takes about 5,000; the routed lane's ECO repairs hold again, one corner at a time.
export POST_CTS_REPAIR_ARGS = -max_buffer_percent 40
export HOLD_BUFFER_CELLS = HB*
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# In the libraries' unit, which is ps on this platform
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_global_route.tcl
