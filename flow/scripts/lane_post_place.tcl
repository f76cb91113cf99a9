# Lane after detailed placement: legal placement, every cell on the grid, slack per clock
# check_placement stops the flow itself on any violation
check_placement -verbose

# Repair buffers join no supply net until they are connected
global_connect

set ::env(SUPPLY_CHECK_PLACED) 1
source $::env(PROJECT_DIR)/flow/scripts/check_supplies.tcl
source $::env(PROJECT_DIR)/flow/scripts/check_macros.tcl

estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/scripts/report_slack.tcl
