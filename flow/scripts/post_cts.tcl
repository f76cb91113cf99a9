# After the tree the port budgets count from the clocks' real arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper {*}[env_var_or_empty POST_CTS_REPAIR_ARGS]
detailed_placement
check_placement -verbose
global_connect

source $::env(PROJECT_DIR)/flow/scripts/report_slack.tcl
