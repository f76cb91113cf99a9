# Top after detailed placement: legal placement, every cell and macro on the grid, slack per clock
# check_placement stops the flow itself on any violation
check_placement -verbose

# Repair buffers join no supply net until they are connected
global_connect

# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set ::env(SUPPLY_CHECK_PLACED) 1
source $::env(PROJECT_DIR)/flow/scripts/check_supplies.tcl
source $::env(PROJECT_DIR)/flow/scripts/check_macros.tcl

estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/scripts/report_slack.tcl
