# Lobsterpot-PHY top, functional mode (ps, fF)

# Clocks at ports
create_clock -name clk_phy -period 937.5 [get_ports clk_phy]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach lane {0 1 2 3} {
  create_clock -name rdqs_div$lane -period 937.5 [get_ports rdqs_div$lane]
}

# Divider sets
# Each set gates its clk_phy tap through three identical ICGs. The clk_h gate opens on every
# second edge and the clk_q gate on every fourth, so both rise on a clk_phy rising edge and stay
# high for half a clk_phy period. The gates are found by instance name, whether the netlist
# keeps the hierarchy or not, and a missing one stops the read.
set divided {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  if {[regexp {g_lane\[(\d)\][./]u_set[./]u_gate_([hq])[./]u_icg$} $name -> lane kind]} {
    set clock clk_${kind}_l$lane
  } elseif {[regexp {u_shared_set[./]u_gate_([hq])[./]u_icg$} $name -> kind]} {
    set clock clk_$kind
  } else {
    continue
  }
  set edges [expr {$kind eq "h" ? {1 2 5} : {1 2 9}}]
  # Divided clock on the gate's output pin, from clk_phy on its clock pin
  create_generated_clock -name $clock -source [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
    -master_clock clk_phy -edges $edges [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  lappend divided $clock
}

# Forwarded DFI clocks
# clk_dfi_a and clk_dfi_b leave through a fourth gate of the lane 0 and lane 2 sets, which
# opens with the clk_q gate.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  if {![regexp {g_lane\[(\d)\][./]u_set[./]g_dfi[./]u_gate_dfi[./]u_icg$} $name -> lane]} {
    continue
  }
  set port [expr {$lane == 0 ? "clk_dfi_a" : "clk_dfi_b"}]
  # Forwarded clock on its output port, from clk_phy on the gate's clock pin
  create_generated_clock -name $port -source [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
    -master_clock clk_phy -edges {1 2 9} [get_ports $port]
  lappend divided $port
}

# Every gate found
foreach clock {clk_h_l0 clk_h_l1 clk_h_l2 clk_h_l3 clk_h clk_q_l0 clk_q_l1 clk_q_l2 clk_q_l3 clk_q clk_dfi_a clk_dfi_b} {
  if {$clock ni $divided} {
    error "no clock gate found for $clock"
  }
}

set_clock_uncertainty -setup 28.125 [get_clocks {clk_phy rdqs_div*}]
set_clock_uncertainty -setup 56.25 [get_clocks clk_h*]
set_clock_uncertainty -setup 112.5 [get_clocks {clk_q* clk_dfi_*}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: the root and APB muxes pass clk_phy and pclk, the gates divide, and the
# lanes clock their capture FIFOs from rdqs_div.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan multiplexers and clock-gate test enables are off.
set_case_analysis 0 [get_ports scan_en]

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

# Serializer
set phy [at_mean_arrival clk_phy]
set_output_delay {*}$phy -max 330 [get_ports tx_*]
set_output_delay {*}$phy -min 0 [get_ports tx_*]

# Deserializer, against each strobe pin
foreach lane {0 1 2 3} {
  set_input_delay -clock rdqs_div$lane -max 375 [get_ports rx_*_l$lane]
  set_input_delay -clock rdqs_div$lane -min 0 [get_ports rx_*_l$lane]
}

# DFI data of each lane, on the lane's own clk_q
foreach lane {0 1 2 3} {
  set dfi [at_mean_arrival clk_q_l$lane]
  set lane_inputs [get_ports -filter "direction == input" dfi_*_l$lane]
  set lane_outputs [get_ports -filter "direction == output" dfi_*_l$lane]
  set_input_delay {*}$dfi -max 1900 $lane_inputs
  set_input_delay {*}$dfi -min 0 $lane_inputs
  set_output_delay {*}$dfi -max 1900 $lane_outputs
  set_output_delay {*}$dfi -min 0 $lane_outputs
}

# DFI update, oscillator and initialisation, on the shared clk_q of the tracking engine and
# the core registers
set core [at_mean_arrival clk_q]
set channel_inputs [get_ports {dfi_phyupd_ack_* dfi_osc_valid_* dfi_osc_count_*}]
set channel_outputs [get_ports {dfi_phyupd_req_* dfi_phyupd_type_* dfi_osc_req_* dfi_init_complete}]
set_input_delay {*}$core -max 1900 $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs
set_output_delay {*}$core -max 1900 $channel_outputs
set_output_delay {*}$core -min 0 $channel_outputs

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains
# Scan data does not move in this mode, but SI pins still have timing checks. The ports of the
# top's own chains are timed on clk_q, whose edges lie at least one clk_phy period from the
# next edge of every clock that a chain may start or end in, pclk included (1250 ps). The
# lanes' chains 3 and 4 run on clk_phy and clk_h and the others on clk_q, so their ports are
# timed on the clock of their chain, from its mean arrival at the top's registers of that
# lane, which the clock step puts on the lane's own registers. (Timed on the shared clk_q, whose
# tree ends later, a lane 3 chain on clk_phy missed by up to 212 ps.)
# Chains 6 and 7 of each lane hold its capture FIFO on the lane's strobe tree, which the top
# does not buffer. Their ports are timed on that strobe, from its mean arrival at the lane's
# registers. They sit at the southwest corner, up to 350 um from lane 3, so the tester gets
# 100 ps.
set strobe_chain_ports {}
foreach lane {0 1 2 3} {
  set first [expr {8 + 8 * $lane + 6}]
  set strobe_inputs {}
  set strobe_outputs {}
  foreach bit [list $first [expr {$first + 1}]] {
    lappend strobe_inputs [get_ports scan_in\[$bit\]]
    lappend strobe_outputs [get_ports scan_out\[$bit\]]
    lappend strobe_chain_ports scan_in\[$bit\] scan_out\[$bit\]
  }
  set strobe [at_mean_arrival rdqs_div$lane]
  set_input_delay {*}$strobe -max 100 $strobe_inputs
  set_input_delay {*}$strobe -min 0 $strobe_inputs
  set_output_delay {*}$strobe -max 100 $strobe_outputs
  set_output_delay {*}$strobe -min 0 $strobe_outputs
}
set lane_chain_ports {}
foreach lane {0 1 2 3} {
  foreach {chain clock} [list 0 clk_q_l$lane 1 clk_q_l$lane 2 clk_q_l$lane 3 clk_phy \
    4 clk_h_l$lane 5 clk_q_l$lane] {
    set bit [expr {8 + 8 * $lane + $chain}]
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 300 [get_ports scan_in\[$bit\]]
    set_input_delay {*}$reference -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$reference -max 300 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$reference -min 0 [get_ports scan_out\[$bit\]]
    lappend lane_chain_ports scan_in\[$bit\] scan_out\[$bit\]
  }
}
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports scan_*] {
  set name [get_full_name $port]
  if { $name in $strobe_chain_ports || $name in $lane_chain_ports || $name in {scan_clk scan_en} } {
    continue
  }
  if { [get_property $port direction] eq "input" } {
    lappend core_scan_inputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core -max 300 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 300 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Asynchronous resets
# rst_n, clk_rst_n and presetn reach only reset synchronisers, here and in the lanes, and the
# lanes' FIFO write pointers. One clk_phy period keeps the domains released within a cycle of
# each other.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n clk_rst_n presetn}]
# The assertion is asynchronous and the release is resynchronised, so no hold check.
set_false_path -hold -from [get_ports {rst_n clk_rst_n presetn}]

# APB handshake, pclk and the shared clk_q
# The request and its payload (a configuration copy or one core access) leave pclk registers
# on the same edge. The core samples the payload two clk_q edges after the request reaches
# its first synchroniser stage at the earliest, and the APB side reads the answer two pclk
# edges after the acknowledge does. One clk_q period on every path keeps a full clk_q period
# spare.
set apb_request [get_cells -hierarchical *u_apb_regfile/hs_req*]
set core_request_stage1 [get_cells -hierarchical *u_core_regs/u_req_sync/stage1*]
set core_ack [get_cells -hierarchical *u_core_regs/hs_ack*]
set apb_ack_stage1 [get_cells -hierarchical *u_apb_regfile/u_ack_sync/stage1*]
set apb_payload [get_cells -hierarchical {*u_apb_regfile/hs_copy* *u_apb_regfile/hs_write* *u_apb_regfile/hs_address* *u_apb_regfile/hs_wdata* *u_apb_regfile/hs_wr_dly_written* *u_apb_regfile/cfg_*}]
set core_answer [get_cells -hierarchical {*u_core_regs/hs_rdata* *u_core_regs/hs_error*}]
# Request into the core's first synchroniser stage
set_max_delay 3750 -ignore_clock_latency -from $apb_request -to $core_request_stage1
# Synchroniser input: the first stage may go metastable, so no hold check.
set_false_path -hold -from $apb_request -to $core_request_stage1
# Acknowledge into the APB side's first synchroniser stage
set_max_delay 3750 -ignore_clock_latency -from $core_ack -to $apb_ack_stage1
# Synchroniser input: the first stage may go metastable, so no hold check.
set_false_path -hold -from $core_ack -to $apb_ack_stage1
# Payload and configuration, held from the request until the acknowledge
set_max_delay 3750 -ignore_clock_latency -from $apb_payload -to [get_clocks clk_q]
# Held data: stable while the core samples it, so no hold check.
set_false_path -hold -from $apb_payload -to [get_clocks clk_q]
# Read data and error, held from the acknowledge until the next request
set_max_delay 3750 -ignore_clock_latency -from $core_answer -to [get_clocks pclk]
# Held data: stable while the APB side samples it, so no hold check.
set_false_path -hold -from $core_answer -to [get_clocks pclk]
