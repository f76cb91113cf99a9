# Top after floorplan: macros, scan flops, then the constraint checks on the final netlist
source $::env(PROJECT_DIR)/flow/scripts/top_macros.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl
source $::env(PROJECT_DIR)/flow/scripts/check_constraints.tcl
