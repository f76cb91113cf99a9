# Byte lane, scan shift mode (ps, fF)

# Clock
# In test mode the top's gates pass every scan_clk edge to all three clock pins, and the strobe
# mux takes clk_phy, so every flop shifts on scan_clk.
create_clock -name scan_clk -period 10000 [get_ports {clk_phy clk_h clk_q}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Test mode: the strobe mux selects clk_phy.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set clock_ports [get_ports {clk_phy clk_h clk_q rdqs_div}]
set data_inputs [get_ports -filter "direction == input" {rx_* dfi_* cfg_* rst_n clk_rst_n test_mode scan_en scan_in*}]
if {![info exists ::env(ABSTRACT_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains and functional ports
# The top gives its scan ports 2000 ps each way and keeps 1000 ps for up to 350 um of wire
# from the southwest corner, which leaves the lane 3000 ps. Functional ports get the same, as
# they face flops of the top that shift on scan_clk too, or pins held by the tester.
set shift_inputs [get_ports -filter "direction == input" {rx_* dfi_* cfg_* scan_in*}]
set shift_outputs [all_outputs]
set_input_delay {*}$scan -max 3000 $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set_output_delay {*}$scan -max 3000 $shift_outputs
set_output_delay {*}$scan -min 0 $shift_outputs

# Asynchronous reset
# rst_n and clk_rst_n clear the reset synchronisers, and rst_n the FIFO write pointer, without
# a clock.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n clk_rst_n}]
# The assertion is asynchronous and the release is resynchronised, so no hold check.
set_false_path -hold -from [get_ports {rst_n clk_rst_n}]
