# Byte lane, functional mode (ps, fF)

# Clocks
# clk_h and clk_q come from gates of the top's divider set, so they rise on clk_phy rising
# edges and stay high for half a clk_phy period.
create_clock -name clk_phy -period 937.5 [get_ports clk_phy]
create_clock -name clk_h -period 1875 -waveform {0 468.75} [get_ports clk_h]
create_clock -name clk_q -period 3750 -waveform {0 468.75} [get_ports clk_q]
create_clock -name rdqs_div -period 937.5 [get_ports rdqs_div]

set_clock_uncertainty -setup 28.125 [get_clocks {clk_phy rdqs_div}]
set_clock_uncertainty -setup 56.25 [get_clocks clk_h]
set_clock_uncertainty -setup 112.5 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: the strobe mux passes rdqs_div and the flops take their D inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan multiplexers and clock-gate test enables are off.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
# The lane's timing views are written without a driver on the clock ports, which would
# otherwise be counted into every arc of the view.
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

# Serializer
set phy [at_mean_arrival clk_phy]
set_output_delay {*}$phy -max 330 [get_ports tx_*]
set_output_delay {*}$phy -min 0 [get_ports tx_*]

# Deserializer, against the strobe pin
set_input_delay -clock rdqs_div -max 375 [get_ports rx_*]
set_input_delay -clock rdqs_div -min 0 [get_ports rx_*]

# DFI, configuration and status
# dfi_ and cfg_ inputs leave registers of the top's DFI pipeline right above the lane, on the
# same divider set, and dfi_ outputs land in them. The top's side is a clock-to-Q or a setup,
# up to 50 um of wire and the 100 ps of skew allowed through the hierarchy, about 300 ps at SS.
# Inputs get 400 ps, because dfi_rddata_en, cfg_rd_lat and cfg_rd_drain are sampled on clk_phy
# one period after launch, which leaves the lane 509 ps. dfi_ outputs leave clk_q registers
# and get 750 ps. sts_ outputs go to the core registers in the west, up to 350 um away, and
# sts_underrun leaves a clk_phy register. 600 ps for the top leaves the lane 225 ps there.
# Hold at this boundary is the top's, which sees both trees.
set dfi [at_mean_arrival clk_q]
set dfi_inputs [get_ports -filter "direction == input" {dfi_* cfg_*}]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$dfi -max 400 $dfi_inputs
set_input_delay {*}$dfi -min 0 $dfi_inputs
set_output_delay {*}$dfi -max 750 $dfi_outputs
set_output_delay {*}$dfi -min 0 $dfi_outputs
set_output_delay {*}$dfi -max 600 [get_ports sts_*]
set_output_delay {*}$dfi -min 0 [get_ports sts_*]

# Scan chains
# Scan data does not move in this mode, but SI pins still have timing checks. One clk_phy
# period covers every domain a chain may start or end in. The top's scan ports get 300 ps and
# the wire from the southwest corner another 300 ps, so the lane takes 600 ps.
set_input_delay {*}$phy -max 600 [get_ports scan_in*]
set_input_delay {*}$phy -min 0 [get_ports scan_in*]
set_output_delay {*}$phy -max 600 [get_ports scan_out*]
set_output_delay {*}$phy -min 0 [get_ports scan_out*]

# Asynchronous reset
# rst_n and clk_rst_n clear the reset synchronisers, and rst_n the FIFO write pointer, without
# a clock. One
# clk_phy period keeps its spread well inside the 16 quiet cycles after its release.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n clk_rst_n}]
# The assertion is asynchronous and the release is resynchronised, so no hold check.
set_false_path -hold -from [get_ports {rst_n clk_rst_n}]

# Capture FIFO, rdqs_div into clk_phy
set write_gray [get_cells -hierarchical *u_write_pointer/gray*]
set gray_stage1 [get_cells -hierarchical *u_write_gray_sync/stage1*]
set storage [get_cells -hierarchical *u_fifo/storage*]
set read_word [get_cells -hierarchical *u_fifo/rd_word*]
# Gray pointer into the first synchroniser stage. Its bits must arrive within 300 ps of each
# other. Clock latency is left out here, so 50 ps of that spread stay for the skew of the
# strobe tree across the pointer flops.
set_max_delay 250 -ignore_clock_latency -from $write_gray -to $gray_stage1
# Synchroniser input: the first stage may go metastable, so no hold check.
set_false_path -hold -from $write_gray -to $gray_stage1
# Storage through the read mux into the output register. A word is written on the same
# strobe edge as its pointer and read two clk_phy edges after the pointer reaches the first
# stage at the earliest, so one clk_phy period leaves a full period spare.
set_max_delay 937.5 -ignore_clock_latency -from $storage -to $read_word
# The word is held stable from its write until its read, so no hold check.
set_false_path -hold -from $storage -to $read_word
