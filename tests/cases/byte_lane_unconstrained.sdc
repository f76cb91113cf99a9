# Lane constraints without the strobe clock, which leaves the capture FIFO's endpoints untimed
source $::env(PROJECT_DIR)/constraints/byte_lane.func.sdc
delete_clock [get_clocks rdqs_div]
