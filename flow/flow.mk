# Physical flow of both levels on OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
STAGE := $(PROJECT_DIR)/flow/scripts/stage.sh

# The platform sets DONT_USE_CELLS with '=', so our list goes on make's command line. DFFHQx4
# has no scan twin, and without it every flop maps to DFFHQN, which the scan script swaps.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

SYNTH_SCRIPTS = $(PROJECT_DIR)/flow/scripts/synth.tcl $(PROJECT_DIR)/flow/scripts/design_files.py
# Each stage hashes the scripts of its level. (A pattern of filter-out takes one '%' only.)
FLOW_SCRIPT_DIR = $(PROJECT_DIR)/flow/scripts
# ECO scripts (*_eco_*.tcl) and the shift-mode Liberty they read run after the stages that they
# would otherwise hash.
SHIFT_LIBERTY = $(FLOW_SCRIPT_DIR)/shift_liberty.tcl
LAYOUT_SCRIPTS = $(filter-out $(FLOW_SCRIPT_DIR)/synth.tcl $(wildcard $(FLOW_SCRIPT_DIR)/*_eco_*.tcl) \
  $(SHIFT_LIBERTY),$(wildcard $(FLOW_SCRIPT_DIR)/*.tcl))
LANE_SCRIPTS = $(filter-out $(wildcard $(FLOW_SCRIPT_DIR)/top_*.tcl),$(LAYOUT_SCRIPTS))
TOP_SCRIPTS = $(filter-out $(wildcard $(FLOW_SCRIPT_DIR)/lane_*.tcl),$(LAYOUT_SCRIPTS))

# Byte lane
LANE_CONFIG = $(PROJECT_DIR)/flow/byte_lane/config.mk
LANE_WORK = $(FLOW_BUILD)/byte_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/byte_lane/base
LANE_STAMPS = $(LANE_WORK)/stamps
LANE_VERILOG_FILES ?= $(shell $(PROJECT_DIR)/flow/scripts/design_files.py $(PROJECT_DIR) byte_lane)
LANE_SDC ?= $(PROJECT_DIR)/constraints/byte_lane.func.sdc
LANE_ABSTRACT_SOURCE ?= 3_place
LANE_MAKE = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
  LANE_VERILOG_FILES='$(LANE_VERILOG_FILES)' LANE_SDC=$(LANE_SDC)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-abstract \
  lane-check lane-eco
lane-synth:
	$(STAGE) $(LANE_STAMPS)/synth $(LANE_RESULTS)/1_synth.odb \
	  $(LANE_VERILOG_FILES) $(LANE_SDC) $(LANE_CONFIG) $(SYNTH_SCRIPTS) -- \
	  $(LANE_MAKE) do-yosys-canonicalize do-yosys do-1_synth

lane-floorplan: lane-synth
	$(STAGE) $(LANE_STAMPS)/floorplan $(LANE_RESULTS)/2_floorplan.odb \
	  $(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) $(LANE_CONFIG) $(LANE_SCRIPTS) -- \
	  $(LANE_MAKE) do-floorplan

lane-place: lane-floorplan
	$(STAGE) $(LANE_STAMPS)/place $(LANE_RESULTS)/3_place.odb \
	  $(LANE_STAMPS)/floorplan $(LANE_CONFIG) $(LANE_SCRIPTS) -- \
	  $(LANE_MAKE) do-place

lane-cts: lane-place
	$(STAGE) $(LANE_STAMPS)/cts $(LANE_RESULTS)/4_cts.odb \
	  $(LANE_STAMPS)/place $(LANE_SDC) $(LANE_CONFIG) $(LANE_SCRIPTS) -- \
	  $(LANE_MAKE) do-cts

# Floorplan and scan targets on the placed lane; CHECK_ODB names another database
lane-check: lane-place
	$(LANE_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(or $(CHECK_ODB),$(LANE_RESULTS)/3_place.odb)

# The check must fail on a lane whose strobe pin was moved to the north edge
LANE_CASE_ODB = $(LANE_WORK)/cases/pin_wrong_edge.odb
.PHONY: lane-check-case
lane-check-case: lane-place
	mkdir -p $(dir $(LANE_CASE_ODB))
	$(LANE_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/lane_pin_wrong_edge.tcl \
	  RUN_LOG_NAME_STEM=case_pin_wrong_edge CASE_ODB_IN=$(LANE_RESULTS)/3_place.odb \
	  CASE_ODB_OUT=$(LANE_CASE_ODB)
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk lane-check \
	  CHECK_ODB=$(LANE_CASE_ODB) > $(LANE_WORK)/cases/check.log 2>&1; then \
	  echo "check_floorplan passed a lane with rdqs_div on the north edge"; exit 1; fi
	grep "FAIL  pin rdqs_div is on the north edge" $(LANE_WORK)/cases/check.log

lane-grt: lane-cts
	$(STAGE) $(LANE_STAMPS)/grt $(LANE_RESULTS)/5_1_grt.odb \
	  $(LANE_STAMPS)/cts $(LANE_CONFIG) $(LANE_SCRIPTS) -- \
	  $(LANE_MAKE) do-grt

lane-route: lane-grt
	$(STAGE) $(LANE_STAMPS)/route $(LANE_RESULTS)/5_route.odb \
	  $(LANE_STAMPS)/grt $(LANE_CONFIG) $(LANE_SCRIPTS) -- \
	  $(LANE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: lane-route
	$(STAGE) $(LANE_STAMPS)/final $(LANE_RESULTS)/6_final.gds \
	  $(LANE_STAMPS)/route $(LANE_CONFIG) $(LANE_SCRIPTS) -- \
	  $(LANE_MAKE) do-finish do-gds

# Hold ECO on the routed lane as the eco variant, one session a mode, then its views and GDS.
# The shift pass is a stage of its own, so that a change to the functional pass reuses it.
LANE_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/byte_lane.shift.sdc
LANE_ECO_LOAD = $(PROJECT_DIR)/flow/scripts/lane_eco_load.tcl
LANE_ECO_SHIFT = $(PROJECT_DIR)/flow/scripts/lane_eco_shift.tcl
LANE_ECO_FUNC = $(PROJECT_DIR)/flow/scripts/lane_eco_func.tcl
ECO_ROUTE_SCRIPT = $(PROJECT_DIR)/flow/scripts/shared_eco_route.tcl
# After DRT-1231 on a kept pin, the nets of the cells within this reach (um) in its row lose
# their wires and the detailed router starts again, at most this often (shared_eco_route.tcl)
LANE_ECO_NEIGHBOUR ?= 1.0
LANE_ECO_ROUTE_RETRIES ?= 5
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/byte_lane/eco
LANE_ECO_OBJECTS = $(LANE_WORK)/objects/asap7/byte_lane/eco
LANE_ECO_MAKE = $(LANE_MAKE) FLOW_VARIANT=eco
LANE_ECO_INPUTS = ECO_SOURCE_ODB=$(LANE_RESULTS)/6_final.odb ECO_SOURCE_SPEF=$(LANE_RESULTS)/6_final.spef \
  LANE_SHIFT_SDC=$(LANE_SHIFT_SDC)
.PHONY: lane-eco-shift lane-eco lane-eco-abstract
lane-eco-shift: lane-final
	$(STAGE) $(LANE_STAMPS)/eco_shift $(LANE_ECO_OBJECTS)/lane_eco_shift.odb \
	  $(LANE_STAMPS)/final $(LANE_ECO_LOAD) $(LANE_ECO_SHIFT) $(SHIFT_LIBERTY) $(LANE_SHIFT_SDC) $(LANE_CONFIG) -- \
	  $(LANE_ECO_MAKE) run RUN_SCRIPT=$(LANE_ECO_SHIFT) RUN_LOG_NAME_STEM=lane_eco_shift \
	  ECO_MODE=shift $(LANE_ECO_INPUTS)

lane-eco: lane-eco-shift
	$(STAGE) $(LANE_STAMPS)/eco $(LANE_ECO_RESULTS)/6_final.gds \
	  $(LANE_STAMPS)/eco_shift $(LANE_ECO_LOAD) $(LANE_ECO_FUNC) $(ECO_ROUTE_SCRIPT) $(LANE_SDC) $(LANE_CONFIG) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk lane-eco-steps \
	  LANE_ECO_NEIGHBOUR=$(LANE_ECO_NEIGHBOUR) LANE_ECO_ROUTE_RETRIES=$(LANE_ECO_ROUTE_RETRIES)

.PHONY: lane-eco-steps
lane-eco-steps:
	$(LANE_ECO_MAKE) run RUN_SCRIPT=$(LANE_ECO_FUNC) RUN_LOG_NAME_STEM=lane_eco_func \
	  ECO_MODE=func $(LANE_ECO_INPUTS) ECO_NEIGHBOUR=$(LANE_ECO_NEIGHBOUR) \
	  ECO_ROUTE_RETRIES=$(LANE_ECO_ROUTE_RETRIES)
	test -f $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_ECO_MAKE) do-6_report do-gds

# Views of the lane after its hold ECO, one session a corner
lane-eco-abstract: lane-eco
	$(STAGE) $(LANE_STAMPS)/eco_abstract $(LANE_ECO_RESULTS)/byte_lane_typical.lib \
	  $(LANE_STAMPS)/eco $(LANE_SDC) $(LANE_SCRIPTS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk lane-abstract-views \
	  LANE_VIEW_VARIANT=eco LANE_ABSTRACT_SOURCE=6_final

# The check must fail on a lane with one link of scan chain 3 cut
LANE_SCAN_CASE_ODB = $(LANE_WORK)/cases/broken_chain.odb
.PHONY: lane-scan-case
lane-scan-case: lane-place
	mkdir -p $(dir $(LANE_SCAN_CASE_ODB))
	$(LANE_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/lane_broken_chain.tcl \
	  RUN_LOG_NAME_STEM=case_broken_chain CASE_ODB_IN=$(LANE_RESULTS)/3_place.odb \
	  CASE_ODB_OUT=$(LANE_SCAN_CASE_ODB)
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk lane-check \
	  CHECK_ODB=$(LANE_SCAN_CASE_ODB) > $(LANE_WORK)/cases/scan_check.log 2>&1; then \
	  echo "check_floorplan passed a lane with a cut scan chain"; exit 1; fi
	grep "FAIL  chain 3 breaks after" $(LANE_WORK)/cases/scan_check.log

# Views of the lane for the top, one session a corner, from an SDC without set_driving_cell
lane-abstract: $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),lane-final,lane-place)
	$(STAGE) $(LANE_STAMPS)/abstract $(LANE_RESULTS)/byte_lane_typical.lib \
	  $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb $(LANE_SDC) $(LANE_SCRIPTS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk lane-abstract-views

.PHONY: lane-abstract-views
LANE_VIEW_VARIANT ?= base
lane-abstract-views:
	$(LANE_MAKE) FLOW_VARIANT=$(LANE_VIEW_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
	$(LANE_MAKE) FLOW_VARIANT=$(LANE_VIEW_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_CORNER=fast ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
	$(LANE_MAKE) FLOW_VARIANT=$(LANE_VIEW_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_CORNER=typical ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)

# Top
TOP_CONFIG = $(PROJECT_DIR)/flow/lobsterpot_phy/config.mk
TOP_WORK = $(FLOW_BUILD)/lobsterpot_phy
TOP_RESULTS = $(TOP_WORK)/results/asap7/lobsterpot_phy/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_VERILOG_FILES ?= $(shell $(PROJECT_DIR)/flow/scripts/design_files.py $(PROJECT_DIR) lobsterpot_phy)
TOP_SDC ?= $(PROJECT_DIR)/constraints/lobsterpot_phy.func.sdc
# The lane's views for the top come from the lane's final layout, its hold ECO, and the top's
# synthesis depends on them, so a top is never built on stale views. TOP_LANE_STAGE=early takes
# the placed lane's views instead, for trials of the top's floorplan and clock tree only.
TOP_LANE_STAGE ?= final
ifeq ($(TOP_LANE_STAGE),final)
TOP_LANE_RESULTS ?= $(LANE_ECO_RESULTS)
TOP_LANE_VIEWS_TARGET = lane-eco-abstract
else
TOP_LANE_RESULTS ?= $(LANE_RESULTS)
TOP_LANE_VIEWS_TARGET = lane-abstract
endif
TOP_LANE_GDS ?= $(TOP_LANE_RESULTS)/6_final.gds
TOP_MAKE = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) LANE_RESULTS=$(TOP_LANE_RESULTS) \
  TOP_VERILOG_FILES='$(TOP_VERILOG_FILES)' TOP_SDC=$(TOP_SDC)
LANE_VIEWS = $(TOP_LANE_RESULTS)/byte_lane.lef $(TOP_LANE_RESULTS)/byte_lane_slow.lib \
  $(TOP_LANE_RESULTS)/byte_lane_fast.lib $(TOP_LANE_RESULTS)/byte_lane_typical.lib

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-check
top-synth: $(TOP_LANE_VIEWS_TARGET)
	$(STAGE) $(TOP_STAMPS)/synth $(TOP_RESULTS)/1_synth.odb \
	  $(TOP_VERILOG_FILES) $(TOP_SDC) $(TOP_CONFIG) $(SYNTH_SCRIPTS) -- \
	  $(TOP_MAKE) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_LANE_RESULTS)/byte_lane.lef $(TOP_SCRIPTS) -- \
	  $(TOP_MAKE) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place $(TOP_RESULTS)/3_place.odb \
	  $(TOP_STAMPS)/floorplan $(TOP_CONFIG) $(LANE_VIEWS) $(TOP_SCRIPTS) -- \
	  $(TOP_MAKE) do-place

# The tree stage runs with the slow corner alone. With both corners in one session a divided
# clock's arrival at SS reads 37 to 39 ps early (runs/top-final-4.rst), so the clock step, which
# aims each register tree at its lanes' registers at SS, put every divided tree about 38 ps late;
# sign-off times one corner a session. The trunk's taps are read at SS alone too; the shared
# branch repeats a lane path's cells and wire, so that it tracks the lanes at FF as well.
top-cts: top-place
	$(STAGE) $(TOP_STAMPS)/cts $(TOP_RESULTS)/4_cts.odb \
	  $(TOP_STAMPS)/place $(TOP_SDC) $(TOP_CONFIG) $(TOP_SCRIPTS) -- \
	  $(TOP_MAKE) CORNERS=slow do-cts

# The global route that repairs setup is kept as 5_1_grt_setup.odb; the hold stage reads it and
# writes 5_1_grt.odb for detailed routing.
top-grt: top-cts
	$(STAGE) $(TOP_STAMPS)/grt $(TOP_RESULTS)/5_1_grt_setup.odb \
	  $(TOP_STAMPS)/cts $(TOP_CONFIG) $(TOP_SCRIPTS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-grt-steps

.PHONY: top-grt-steps
top-grt-steps:
	$(TOP_MAKE) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_setup.odb

# Hold repair at the fast corner alone, shift mode then functional mode, one session each
TOP_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/lobsterpot_phy.shift.sdc
TOP_HOLD_SCRIPT = $(FLOW_SCRIPT_DIR)/top_eco_hold.tcl
TOP_HOLD_MODES ?= shift func
# The stage's own hold margin, in place of HOLD_SLACK_MARGIN. On the routed lane, extracted minus
# estimated scan-in hold slack was within -5.8 ps on 99% of 6,115 pins (runs/top-final-2.rst).
# At 15 ps the stage put 11,270 hold cells into the top, most of them on endpoints that already
# met hold on the estimate, and they crowd the north strip's worst router squares; at 6 ps the
# shift pass takes 6,566 and the functional pass 34 (runs/top-final-3.rst). The routed top's ECO
# stage repairs hold on extracted parasitics at every corner.
TOP_HOLD_MARGIN ?= 6
.PHONY: top-hold top-hold-passes
top-hold: top-grt
	$(STAGE) $(TOP_STAMPS)/hold $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_STAMPS)/grt $(TOP_HOLD_SCRIPT) $(SHIFT_LIBERTY) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CONFIG) $(LANE_VIEWS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-hold-passes \
	  TOP_HOLD_MODES='$(TOP_HOLD_MODES)' TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN)

top-hold-passes:
	$(TOP_MAKE) CORNERS=fast run RUN_SCRIPT=$(TOP_HOLD_SCRIPT) RUN_LOG_NAME_STEM=top_hold_shift \
	  HOLD_PASS=shift HOLD_SOURCE_ODB=$(TOP_RESULTS)/5_1_grt_setup.odb TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  TOP_HOLD_MODES='$(TOP_HOLD_MODES)' TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN)
	$(TOP_MAKE) CORNERS=fast run RUN_SCRIPT=$(TOP_HOLD_SCRIPT) RUN_LOG_NAME_STEM=top_hold_func \
	  HOLD_PASS=func HOLD_SOURCE_ODB=$(TOP_RESULTS)/5_1_grt_setup.odb TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  TOP_HOLD_MODES='$(TOP_HOLD_MODES)' TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN)

top-route: top-hold
	$(STAGE) $(TOP_STAMPS)/route $(TOP_RESULTS)/5_route.odb \
	  $(TOP_STAMPS)/hold $(TOP_CONFIG) $(TOP_SCRIPTS) -- \
	  $(TOP_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

TOP_NAMES_SCRIPT = $(FLOW_SCRIPT_DIR)/top_eco_names.tcl
top-final: top-route
	$(STAGE) $(TOP_STAMPS)/final $(TOP_RESULTS)/6_final.gds \
	  $(TOP_STAMPS)/route $(TOP_CONFIG) $(TOP_SCRIPTS) $(TOP_NAMES_SCRIPT) $(TOP_LANE_GDS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-final-steps

.PHONY: top-final-steps
top-final-steps:
	$(TOP_MAKE) do-6_1_fill
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_NAMES_SCRIPT) RUN_LOG_NAME_STEM=6_1_names
	$(TOP_MAKE) LANE_GDS=$(TOP_LANE_GDS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds

# ECO on the routed top as the eco variant: repair passes of one mode and one corner each, on the
# routed top's SPEF, then legalisation, rerouting of the changed nets and the GDS. The trim pass
# takes delay stages out of register trees that come late against their targets at SS on the
# extracted parasitics, or puts more into early ones (TOP_ECO_TRIM_STAGE_PS a stage, at most
# TOP_ECO_TRIM_MOST a tree); the clock pass splits clock leaves whose edges are slower than
# TOP_ECO_CLOCK_SLEW at TT; the others repair hold, and setup at SS.
TOP_ECO_REPAIR_SCRIPT = $(FLOW_SCRIPT_DIR)/top_eco_repair.tcl
TOP_ECO_SCRIPT = $(FLOW_SCRIPT_DIR)/top_eco_route.tcl
TOP_ECO_TRIM_SCRIPT = $(FLOW_SCRIPT_DIR)/top_eco_trim.tcl
TOP_ECO_TRIM_STAGE_PS ?= 13
TOP_ECO_TRIM_MOST ?= 6
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/lobsterpot_phy/eco
TOP_ECO_OBJECTS = $(TOP_WORK)/objects/asap7/lobsterpot_phy/eco
TOP_ECO_MAKE = $(TOP_MAKE) FLOW_VARIANT=eco TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)
# The trim pass puts the register trees and the divider sets' registers on their targets on the
# routed top's extracted arrivals, and the clock pass splits the leaves whose far clock pins see
# slow edges at TT, before the repair passes time the paths between them. Both change clock nets,
# which a route that kept every other wire did not clear (1,305 violations in four tries,
# runs/top-final-5.rst); the whole route, which keeps only the clock wires that they left alone,
# routed them clean (top-final-8).
TOP_ECO_PASSES ?= trim:slow clock:typical shift:fast func:fast shift:slow func:slow
TOP_ECO_SPEF ?= $(TOP_RESULTS)/6_final.spef
SPEF_DROP_NETS = $(PROJECT_DIR)/flow/scripts/spef_drop_nets.py
TOP_ECO_HOLD_MARGIN ?= 5
# The route took 19 ps from the setup pass's slack on the reset path into lane 0's divider set
# (+18.4 after repair, -0.5 ps at sign-off, top-final-9)
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_CLOCK_SLEW ?= 55
# The kit's slew limit (ps) above which the split pass cuts a many-load net
TOP_ECO_SLEW_LIMIT ?= 320
TOP_ECO_CLOCK_OUTLIER ?= 12
# M8 pitch after the ECO, a quarter of the floorplan's
TOP_ECO_M8_PITCH ?= 5.4
# After DRT-1231 on a kept pin, the nets of the cells within this reach (um) in its row lose
# their wires and the detailed router starts again, at most this often (shared_eco_route.tcl)
TOP_ECO_NEIGHBOUR ?= 1.0
TOP_ECO_ROUTE_RETRIES ?= 5
# 1: the routing step takes every signal net's wires off and routes the whole top again on the
# repaired placement; 0: it keeps the wires of the nets that the passes did not change
# (top_eco_route.tcl). A whole route moves the parasitics that the passes repaired on (top-eco-3:
# hold at FF -27.2 ps on 191 endpoints after repair to +5 ps), and a second round (top-eco2)
# repairs what it leaves. Kept wires served 455 new cells (top-eco2-1) but not the 1,452 hold
# cells of top-final-6's passes, whose route rose from 19,310 to 22,041 violations.
TOP_ECO_ROUTE_WHOLE ?= 1
# 1: with a whole route, the clock nets that the passes left alone keep their wires, so that the
# clock arrivals that the passes measured stay (top_eco_route.tcl)
TOP_ECO_ROUTE_KEEP_CLOCKS ?= 1
.PHONY: top-eco-repair top-eco-repair-passes top-eco top-eco-steps
# The repair passes are a stage of their own, so that a routing step that stops starts again
# from their database
TOP_ECO_REPAIRED = $(TOP_ECO_OBJECTS)/eco_repaired.odb
top-eco-repair: top-final
	$(STAGE) $(TOP_STAMPS)/eco_repair $(TOP_ECO_REPAIRED) \
	  $(TOP_STAMPS)/final $(TOP_ECO_REPAIR_SCRIPT) $(TOP_ECO_TRIM_SCRIPT) $(SPEF_DROP_NETS) $(SHIFT_LIBERTY) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CONFIG) \
	  $(TOP_ECO_SPEF) $(LANE_VIEWS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-eco-repair-passes \
	  TOP_ECO_PASSES='$(TOP_ECO_PASSES)' TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	  TOP_ECO_CLOCK_OUTLIER=$(TOP_ECO_CLOCK_OUTLIER) \
	  TOP_ECO_TRIM_STAGE_PS=$(TOP_ECO_TRIM_STAGE_PS) TOP_ECO_TRIM_MOST=$(TOP_ECO_TRIM_MOST)

# The passes of one round: the first reads ECO_ROUND_INPUT and its SPEF, each writes its
# database into ECO_ROUND_OBJECTS, and the last one's becomes the round's repaired database
ECO_ROUND_INPUT ?= $(TOP_RESULTS)/6_final.odb
ECO_ROUND_OBJECTS ?= $(TOP_ECO_OBJECTS)
ECO_ROUND_MAKE ?= $(TOP_ECO_MAKE)
top-eco-repair-passes:
	mkdir -p $(ECO_ROUND_OBJECTS)
	rm -f $(ECO_ROUND_OBJECTS)/eco_cells.txt $(ECO_ROUND_OBJECTS)/eco_nets.txt $(ECO_ROUND_OBJECTS)/eco_repaired.odb \
	  $(ECO_ROUND_OBJECTS)/eco_estimate.spef
	touch $(ECO_ROUND_OBJECTS)/eco_cells.txt $(ECO_ROUND_OBJECTS)/eco_nets.txt
	input=$(ECO_ROUND_INPUT); \
	for pass in $(TOP_ECO_PASSES); do \
	  mode=$${pass%%:*}; corner=$${pass#*:}; \
	  output=$(ECO_ROUND_OBJECTS)/eco_$${mode}_$$corner.odb; \
	  $(ECO_ROUND_MAKE) CORNERS=$$corner run RUN_SCRIPT=$(TOP_ECO_REPAIR_SCRIPT) \
	    RUN_LOG_NAME_STEM=top_eco_$${mode}_$$corner ECO_MODE=$$mode ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) \
	    ECO_INPUT_ODB=$$input ECO_OUTPUT_ODB=$$output ECO_SPEF=$(TOP_ECO_SPEF) \
	    ECO_CELLS=$(ECO_ROUND_OBJECTS)/eco_cells.txt ECO_NETS=$(ECO_ROUND_OBJECTS)/eco_nets.txt \
	    ECO_ESTIMATE_SPEF=$(ECO_ROUND_OBJECTS)/eco_estimate.spef ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	    ECO_CLOCK_OUTLIER=$(TOP_ECO_CLOCK_OUTLIER) ECO_TRIM_STAGE_PS=$(TOP_ECO_TRIM_STAGE_PS) \
	    ECO_TRIM_MOST=$(TOP_ECO_TRIM_MOST) ECO_TRIM_STAGE_CELL=BUFx4f_ASAP7_75t_SL \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' || exit 1; \
	  input=$$output; \
	done; \
	cp $$input $(ECO_ROUND_OBJECTS)/eco_repaired.odb

top-eco: top-eco-repair
	$(STAGE) $(TOP_STAMPS)/eco $(TOP_ECO_RESULTS)/6_final.gds \
	  $(TOP_STAMPS)/eco_repair $(TOP_ECO_SCRIPT) $(ECO_ROUTE_SCRIPT) $(TOP_SDC) $(TOP_CONFIG) $(LANE_VIEWS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-eco-steps \
	  TOP_ECO_M8_PITCH=$(TOP_ECO_M8_PITCH) TOP_ECO_NEIGHBOUR=$(TOP_ECO_NEIGHBOUR) \
	  TOP_ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) TOP_ECO_ROUTE_WHOLE=$(TOP_ECO_ROUTE_WHOLE) \
	  TOP_ECO_ROUTE_KEEP_CLOCKS=$(TOP_ECO_ROUTE_KEEP_CLOCKS)

top-eco-steps: top-eco-repair
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_MAKE) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=top_eco_route \
	  ECO_INPUT_ODB=$(TOP_ECO_REPAIRED) ECO_CELLS=$(TOP_ECO_OBJECTS)/eco_cells.txt \
	  ECO_NETS=$(TOP_ECO_OBJECTS)/eco_nets.txt ECO_M8_PITCH=$(TOP_ECO_M8_PITCH) \
	  ECO_NEIGHBOUR=$(TOP_ECO_NEIGHBOUR) ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) \
	  ECO_ROUTE_WHOLE=$(TOP_ECO_ROUTE_WHOLE) ECO_ROUTE_KEEP_CLOCKS=$(TOP_ECO_ROUTE_KEEP_CLOCKS)
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_MAKE) LANE_GDS=$(TOP_LANE_GDS) do-6_report do-gds

# Second ECO round (the eco2 variant) on the ECO'd top: hold and setup passes on its own routed
# and extracted parasitics, then a route that keeps the wires of every net that they leave alone,
# and the M8 grid as it is, for misses that the first round's route leaves (a whole route moved
# the parasitics that its passes repaired on: top-eco-3, hold at FF -27.2 ps on 191 endpoints
# after repair to +5 ps), so that they are repaired on the layout that they are in. It takes the first round's database as
# it stands and does not make it, so that a change to the ECO scripts does not rebuild that round.
# make signoff (scripts/signoff_all.sh) does not run this round yet: it signs off the first.
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/lobsterpot_phy/eco2
TOP_ECO2_OBJECTS = $(TOP_WORK)/objects/asap7/lobsterpot_phy/eco2
TOP_ECO2_MAKE = $(TOP_MAKE) FLOW_VARIANT=eco2 TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)
# The second round first splits the nets whose loads break the slew limit on its SPEF, at FF and
# SS: top-final-10's route left 43 pins of one DFI slice over the limit at FF alone
TOP_ECO2_PASSES ?= split:fast split:slow shift:fast func:fast shift:slow func:slow
.PHONY: top-eco2-repair top-eco2 top-eco2-steps
top-eco2-repair:
	test -f $(TOP_ECO_RESULTS)/6_final.gds -a -f $(TOP_ECO_RESULTS)/6_final.spef || \
	  { echo "top-eco2: the first ECO round's layout is missing; make -f flow/flow.mk top-eco first"; exit 1; }
	$(STAGE) $(TOP_STAMPS)/eco2_repair $(TOP_ECO2_OBJECTS)/eco_repaired.odb \
	  $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_REPAIR_SCRIPT) $(SPEF_DROP_NETS) \
	  $(SHIFT_LIBERTY) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CONFIG) $(LANE_VIEWS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-eco-repair-passes \
	  TOP_ECO_PASSES='$(TOP_ECO2_PASSES)' TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	  ECO_ROUND_INPUT=$(TOP_ECO_RESULTS)/6_final.odb ECO_ROUND_OBJECTS=$(TOP_ECO2_OBJECTS) \
	  ECO_ROUND_MAKE='$$(TOP_ECO2_MAKE)'

top-eco2: top-eco2-repair
	$(STAGE) $(TOP_STAMPS)/eco2 $(TOP_ECO2_RESULTS)/6_final.gds \
	  $(TOP_STAMPS)/eco2_repair $(TOP_ECO_SCRIPT) $(ECO_ROUTE_SCRIPT) $(TOP_SDC) $(TOP_CONFIG) $(LANE_VIEWS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-eco2-steps \
	  TOP_ECO_NEIGHBOUR=$(TOP_ECO_NEIGHBOUR) TOP_ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES)

top-eco2-steps:
	mkdir -p $(TOP_ECO2_RESULTS)
	rm -f $(TOP_ECO2_RESULTS)/6_1_fill.odb
	$(TOP_ECO2_MAKE) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=top_eco_route \
	  ECO_INPUT_ODB=$(TOP_ECO2_OBJECTS)/eco_repaired.odb ECO_CELLS=$(TOP_ECO2_OBJECTS)/eco_cells.txt \
	  ECO_NETS=$(TOP_ECO2_OBJECTS)/eco_nets.txt ECO_M8_PITCH=kept \
	  ECO_NEIGHBOUR=$(TOP_ECO_NEIGHBOUR) ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) \
	  ECO_ROUTE_WHOLE=0
	test -f $(TOP_ECO2_RESULTS)/6_1_fill.odb
	$(TOP_ECO2_MAKE) LANE_GDS=$(TOP_LANE_GDS) do-6_report do-gds

top-check: top-place
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(or $(CHECK_ODB),$(TOP_RESULTS)/3_place.odb)

# The check must fail on a top with a clk_h flop moved into the pclk chain between two lockups
TOP_SCAN_CASE_ODB = $(TOP_WORK)/cases/mixed_domain_chain.odb
.PHONY: top-scan-case
top-scan-case: top-place
	mkdir -p $(dir $(TOP_SCAN_CASE_ODB))
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/top_mixed_domain_chain.tcl \
	  RUN_LOG_NAME_STEM=case_mixed_domain_chain CASE_ODB_IN=$(TOP_RESULTS)/3_place.odb \
	  CASE_ODB_OUT=$(TOP_SCAN_CASE_ODB)
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-check \
	  CHECK_ODB=$(TOP_SCAN_CASE_ODB) > $(TOP_WORK)/cases/scan_check.log 2>&1; then \
	  echo "check_floorplan passed a top with a chain across former clock domains"; exit 1; fi
	grep "FAIL  chain [0-9]* holds flops of former clock domains pclk and clk_h" \
	  $(TOP_WORK)/cases/scan_check.log

# Views of the top for chip integration, one session a corner, from the layout that the top's
# sign-off configuration names ([vars] layout). The top's configuration names no typical
# libraries, so the typical session takes the platform's.
signoff_layout = $(shell sed -n 's/^layout *= *"\([a-z0-9]*\)".*/\1/p' $(PROJECT_DIR)/signoff/$(1).toml)
TOP_SIGNOFF_LAYOUT := $(call signoff_layout,lobsterpot_phy)
LANE_SIGNOFF_LAYOUT := $(call signoff_layout,byte_lane)
TOP_SIGNOFF_RESULTS = $(TOP_WORK)/results/asap7/lobsterpot_phy/$(TOP_SIGNOFF_LAYOUT)
LANE_SIGNOFF_RESULTS = $(LANE_WORK)/results/asap7/byte_lane/$(LANE_SIGNOFF_LAYOUT)
TOP_LAYOUT_TARGET = $(patsubst top-base,top-final,top-$(TOP_SIGNOFF_LAYOUT))
TOP_LAYOUT_STAMP = $(TOP_STAMPS)/$(patsubst base,final,$(TOP_SIGNOFF_LAYOUT))
LANE_VIEWS_TARGET = $(if $(filter eco,$(LANE_SIGNOFF_LAYOUT)),lane-eco-abstract,lane-final-abstract)

.PHONY: top-abstract top-layout-known
top-layout-known:
	$(if $(filter base eco eco2,$(TOP_SIGNOFF_LAYOUT)),,$(error signoff/lobsterpot_phy.toml names no layout base, eco or eco2))
	$(if $(filter base eco,$(LANE_SIGNOFF_LAYOUT)),,$(error signoff/byte_lane.toml names no layout base or eco))

top-abstract: top-layout-known $(TOP_LAYOUT_TARGET)
	$(STAGE) $(TOP_STAMPS)/abstract_$(TOP_SIGNOFF_LAYOUT) $(TOP_SIGNOFF_RESULTS)/lobsterpot_phy_typical.lib \
	  $(TOP_LAYOUT_STAMP) $(TOP_SDC) $(TOP_SCRIPTS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-abstract-views

.PHONY: top-abstract-views
top-abstract-views:
	$(TOP_MAKE) FLOW_VARIANT=$(TOP_SIGNOFF_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow ABSTRACT_SOURCE=6_final
	$(TOP_MAKE) FLOW_VARIANT=$(TOP_SIGNOFF_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_CORNER=fast ABSTRACT_SOURCE=6_final
	$(TOP_MAKE) FLOW_VARIANT=$(TOP_SIGNOFF_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_CORNER=typical ABSTRACT_SOURCE=6_final \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)'

# Views of the routed lane without its ECO, for a lane signed off as base
.PHONY: lane-final-abstract
lane-final-abstract: lane-final
	$(STAGE) $(LANE_STAMPS)/final_abstract $(LANE_RESULTS)/byte_lane_typical.lib \
	  $(LANE_STAMPS)/final $(LANE_SDC) $(LANE_SCRIPTS) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk lane-abstract-views \
	  LANE_ABSTRACT_SOURCE=6_final

# Hand-off set in build/handoff with its manifest: both levels, the analog parts' views and the
# ratio-crossing report. Each level goes out as the layout that its sign-off configuration names,
# with the SPEF of its sign-off run.
HANDOFF ?= $(PROJECT_DIR)/build/handoff
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff
HANDOFF_LIB_CORNERS ?= slow fast typical
HANDOFF_SPEF_CORNERS ?= SS TT FF
HANDOFF_ANALOG_PARTS = lp_serializer lp_deserializer lp_delay_line
HANDOFF_CROSSINGS ?= yes
HANDOFF_CROSSING_LOG ?= $(CROSSING_LOG)

# Files of a level as NAME=SOURCE, NAME inside $(HANDOFF): $(1) the level, $(2) its results
handoff_level = $(1)/$(1).gds=$(2)/6_final.gds $(1)/$(1).v=$(2)/6_final.v $(1)/$(1).lef=$(2)/$(1).lef \
  $(foreach corner,$(HANDOFF_LIB_CORNERS),$(1)/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(1)/$(1)_$(corner).spef=$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,$(1)/$(1).$(mode).sdc=$(PROJECT_DIR)/constraints/$(1).$(mode).sdc)
HANDOFF_FILES = $(call handoff_level,byte_lane,$(LANE_SIGNOFF_RESULTS)) \
  $(call handoff_level,lobsterpot_phy,$(TOP_SIGNOFF_RESULTS)) \
  $(foreach part,$(HANDOFF_ANALOG_PARTS),analog/$(part).v=$(PROJECT_DIR)/views/verilog/$(part).v \
    $(foreach corner,ss ff,analog/$(part)_$(corner).lib=$(PROJECT_DIR)/views/liberty/$(part)_$(corner).lib)) \
  $(if $(filter yes,$(HANDOFF_CROSSINGS)),reports/crossing_report.log=$(HANDOFF_CROSSING_LOG))
HANDOFF_MANIFEST = $(PROJECT_DIR)/scripts/handoff_manifest.py --handoff $(HANDOFF) \
  --level byte_lane $(LANE_SIGNOFF_RESULTS) $(SIGNOFF_OUT)/byte_lane \
  --level lobsterpot_phy $(TOP_SIGNOFF_RESULTS) $(SIGNOFF_OUT)/lobsterpot_phy \
  $(if $(filter yes,$(HANDOFF_CROSSINGS)),--crossings $(HANDOFF_CROSSING_LOG)) $(HANDOFF_FILES)

.PHONY: handoff handoff-views
handoff: top-abstract $(LANE_VIEWS_TARGET)
	$(if $(filter yes,$(HANDOFF_CROSSINGS)),$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk crossing-report)
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk handoff-views

# The old set goes first, so that a hand-off that fails leaves no manifest behind
handoff-views:
	$(if $(strip $(HANDOFF)),,$(error HANDOFF names no folder))
	rm -rf $(addprefix $(HANDOFF)/,MANIFEST byte_lane lobsterpot_phy analog reports)
	$(HANDOFF_MANIFEST) --check
	for file in $(HANDOFF_FILES); do \
	  mkdir -p $(HANDOFF)/$$(dirname $${file%%=*}) && cp $${file#*=} $(HANDOFF)/$${file%%=*} || exit 1; \
	done
	$(HANDOFF_MANIFEST)

# Tap balance of the clk_phy trunk (TRUNK_ODB and TRUNK_SPEF name a routed database and its
# SPEF), and a case with a weak shared tap on which it must fail
.PHONY: top-trunk top-trunk-case
top-trunk: top-cts
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/trunk_report.tcl \
	  RUN_LOG_NAME_STEM=trunk_report TRUNK_ODB=$(or $(TRUNK_ODB),$(TOP_RESULTS)/4_cts.odb) \
	  TRUNK_SPEF=$(TRUNK_SPEF)

top-trunk-case: top-cts
	mkdir -p $(TOP_WORK)/cases
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/trunk_unbalanced.tcl \
	  RUN_LOG_NAME_STEM=case_trunk CASE_ODB_IN=$(TOP_RESULTS)/4_cts.odb \
	  CASE_ODB_OUT=$(TOP_WORK)/cases/trunk_unbalanced.odb
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk top-trunk \
	  TRUNK_ODB=$(TOP_WORK)/cases/trunk_unbalanced.odb > $(TOP_WORK)/cases/trunk.log 2>&1; then \
	  echo "trunk_report passed an unbalanced shared tap"; exit 1; fi
	grep "FAIL  slow  tap spread" $(TOP_WORK)/cases/trunk.log

.PHONY: lane-synth-netlist top-synth-netlist
lane-synth-netlist:
	@echo $(LANE_RESULTS)/1_2_yosys.v
top-synth-netlist:
	@echo $(TOP_RESULTS)/1_2_yosys.v

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_BUILD)/byte_lane $(FLOW_BUILD)/lobsterpot_phy

# Clock figures of a level after the tree; CLOCK_ODB names another database, CLOCK_SPEF its SPEF
# and CLOCK_SDC other constraints
.PHONY: lane-clocks top-clocks
lane-clocks: lane-cts
	$(LANE_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_ODB=$(or $(CLOCK_ODB),$(LANE_RESULTS)/4_cts.odb) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC)

# Standard-cell density of the top by region (north strip, west region, south pockets), on its
# placed database or DENSITY_ODB
.PHONY: top-density
top-density: top-place
	DENSITY_ODB=$(or $(DENSITY_ODB),$(TOP_RESULTS)/3_place.odb) openroad -no_init -no_splash -exit \
	  $(PROJECT_DIR)/scripts/region_density.tcl

top-clocks: top-cts
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_ODB=$(or $(CLOCK_ODB),$(TOP_RESULTS)/4_cts.odb) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_ESTIMATE=$(CLOCK_ESTIMATE)

# The report must fail on a lane whose clk_h arrives 150 ps late
.PHONY: lane-clocks-case
lane-clocks-case:
	mkdir -p $(LANE_WORK)/cases
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk lane-clocks \
	  CLOCK_SDC=$(PROJECT_DIR)/tests/cases/byte_lane_clk_h_late.sdc > $(LANE_WORK)/cases/clocks.log 2>&1; then \
	  echo "clock_report passed a lane with clk_h 150 ps late"; exit 1; fi
	grep "FAIL  slow  clk_phy to clk_h arrival difference" $(LANE_WORK)/cases/clocks.log

# Flat setup, hold and clock figures of the top and its four lanes from the routed levels
FLAT_LANE_NETLIST ?= $(TOP_LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(TOP_LANE_RESULTS)/6_final.spef
# The top as its sign-off configuration names it, the layout that is handed off
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF_RESULTS)/6_final.spef
.PHONY: flat-timing
flat-timing:
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_timing \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC)

# Flat timing must fail on a top whose lane 3 clk_h gate takes 300 ps
.PHONY: flat-timing-case
flat-timing-case:
	mkdir -p $(TOP_WORK)/cases
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk flat-timing \
	  FLAT_FUNC_SDC=$(PROJECT_DIR)/tests/cases/lobsterpot_phy_lane3_clk_h_late.sdc \
	  > $(TOP_WORK)/cases/flat_timing.log 2>&1; then \
	  echo "flat_timing passed a top with a 300 ps clk_h gate in lane 3"; exit 1; fi
	grep "FAIL  func slow  clk_phy to clk_h arrival difference" $(TOP_WORK)/cases/flat_timing.log

# Ratio crossings of the flat top and its lanes at SS and FF, with the SDCs' multicycle paths.
# ORFS's run writes the report to CROSSING_LOG.
CROSSING_LOG_STEM ?= crossing_report
CROSSING_LOG = $(TOP_WORK)/logs/asap7/lobsterpot_phy/base/$(CROSSING_LOG_STEM).log
CROSSING_CORNERS ?= slow fast
.PHONY: crossing-report crossing-report-case
crossing-report:
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/crossing_report.tcl RUN_LOG_NAME_STEM=$(CROSSING_LOG_STEM) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) CROSSING_LANE_SDC=$(CROSSING_LANE_SDC) CROSSING_CORNERS='$(CROSSING_CORNERS)'

# The report must fail on a top whose lane 3 clk_h gate takes 300 ps, and on one with a false
# path between two ratio clocks. SS alone shows both.
crossing-report-case:
	mkdir -p $(TOP_WORK)/cases
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk crossing-report CROSSING_CORNERS=slow \
	  CROSSING_LOG_STEM=case_crossing_clk_h_late \
	  FLAT_FUNC_SDC=$(PROJECT_DIR)/tests/cases/lobsterpot_phy_lane3_clk_h_late.sdc \
	  > $(TOP_WORK)/cases/crossing_clk_h_late.log 2>&1; then \
	  echo "crossing_report passed a top with a 300 ps clk_h gate in lane 3"; exit 1; fi
	grep "FAIL  slow  clk_phy to clk_h inside u_lane3, .* arrival difference" $(TOP_WORK)/cases/crossing_clk_h_late.log
	if $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk crossing-report CROSSING_CORNERS=slow \
	  CROSSING_LOG_STEM=case_crossing_false_path \
	  FLAT_FUNC_SDC=$(PROJECT_DIR)/tests/cases/lobsterpot_phy_ratio_false_path.sdc \
	  > $(TOP_WORK)/cases/crossing_false_path.log 2>&1; then \
	  echo "crossing_report passed a false path from clk_q_l1 to clk_h_l1"; exit 1; fi
	grep "FAIL  slow  set_false_path at lobsterpot_phy_ratio_false_path.sdc line 6 is declared from clk_q to clk_h" \
	  $(TOP_WORK)/cases/crossing_false_path.log
	grep "FAIL  slow  clk_q to clk_h inside u_lane1, .* not timed at setup" $(TOP_WORK)/cases/crossing_false_path.log
