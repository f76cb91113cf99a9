# Lane constraints plus one exception on a register that the netlist does not have
source $::env(PROJECT_DIR)/constraints/byte_lane.func.sdc
set_false_path -from [get_cells -hierarchical *u_fifo/no_such_register*]
