# After the tree the port budgets count from the clocks' real arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# The kit's hold buffers give about twice a buffer's delay per cell, but the platform's
# don't-use list bars them with every weak cell
if { [env_var_exists_and_non_empty HOLD_BUFFER_CELLS] } {
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
}
repair_timing_helper {*}[env_var_or_empty POST_CTS_REPAIR_ARGS]
detailed_placement
check_placement -verbose
global_connect

source $::env(PROJECT_DIR)/flow/scripts/report_slack.tcl
