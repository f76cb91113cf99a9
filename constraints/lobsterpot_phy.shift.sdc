# Lobsterpot-PHY top, scan shift mode (ps, fF)

# Clock
# In test mode the root mux puts scan_clk on the clk_phy trunk, every divider gate passes each
# edge, the APB mux passes it in place of pclk and the lanes clock their FIFOs from clk_phy.
# scan_clk is then the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Forwarded DFI clocks
# The lane 0 and lane 2 sets' fourth gates pass every edge here too, so each forwarded clock
# port carries scan_clk. It is a clock, as in functional mode, and no data output. (As an output
# with the budget below, its scan_clk missed hold by 69 ps.)
set forwarded {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {![regexp {g_lane\[(\d)\][./]u_set[./]g_dfi[./]u_gate_dfi[./]u_icg$} [get_full_name $gate] -> lane]} {
    continue
  }
  set port [expr {$lane == 0 ? "clk_dfi_a" : "clk_dfi_b"}]
  create_generated_clock -name $port -source [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
    -master_clock scan_clk -divide_by 1 [get_ports $port]
  lappend forwarded $port
}
if {[lsort $forwarded] ne {clk_dfi_a clk_dfi_b}} {
  error "forwarded clock gates found for '$forwarded', not for clk_dfi_a and clk_dfi_b"
}

# Mode
# Test mode: clock muxes select scan_clk and the gates' test enables are on.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The lanes clock their FIFOs from clk_phy while shifting and the tester holds the strobes low.
set_case_analysis 0 [get_ports rdqs_div*]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drive and load
set clock_ports [get_ports {clk_phy pclk scan_clk rdqs_div*}]
set data_inputs [get_ports -filter "direction == input" {rx_* dfi_* apb_* rst_n clk_rst_n presetn test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains and functional ports
# 2000 ps each way for the tester. Functional ports get the same, since the flops behind them
# shift too and the tester holds the pins.
set shift_inputs [get_ports -filter "direction == input" {rx_* dfi_* apb_* scan_in*}]
set shift_outputs [get_ports -filter "direction == output" {tx_* dfi_* apb_* scan_out*}]
set_input_delay {*}$scan -max 2000 $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set_output_delay {*}$scan -max 2000 $shift_outputs
set_output_delay {*}$scan -min 0 $shift_outputs

# Asynchronous resets
# rst_n, clk_rst_n and presetn reach only reset synchronisers, here and in the lanes, and the
# lanes' FIFO write pointers.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n clk_rst_n presetn}]
# The assertion is asynchronous and the release is resynchronised, so no hold check.
set_false_path -hold -from [get_ports {rst_n clk_rst_n presetn}]
