# Top constraints with every path from lane 1's clk_q registers to its clk_h declared false.
# The registers are named through a variable, as a real constraint would name them, so the
# crossing report must resolve the declaration and find the endpoints it leaves untimed.
source $::env(PROJECT_DIR)/constraints/lobsterpot_phy.func.sdc
set lane1_q_registers [all_registers -cells -clock clk_q_l1]
set_false_path -from $lane1_q_registers -to [get_clocks clk_h_l1]
