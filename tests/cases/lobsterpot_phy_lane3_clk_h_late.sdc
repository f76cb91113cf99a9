# Top constraints with lane 3's clk_h gate given a delay of 300 ps, some 200 ps more than its
# own, so every lane 3 clk_h register arrives far behind clk_phy and the other clk_h copies
# whatever the tree. A source latency on the generated clock would replace the propagated one
# instead of adding to it.
source $::env(PROJECT_DIR)/constraints/lobsterpot_phy.func.sdc

set late_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if { [regexp {g_lane\[3\][./]u_set[./]u_gate_h[./]u_icg$} [get_full_name $gate]] } {
    set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
      -to [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] 300
    incr late_gates
  }
}
if { $late_gates != 1 } {
  error "found $late_gates clk_h gates of lane 3"
}
