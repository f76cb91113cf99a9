# Lane constraints with clk_h arriving 150 ps late at its pin, which puts every clk_h register
# well outside the ratio-crossing budget against clk_phy and clk_q
source $::env(PROJECT_DIR)/constraints/byte_lane.func.sdc
set_clock_latency -source 150 [get_clocks clk_h]
