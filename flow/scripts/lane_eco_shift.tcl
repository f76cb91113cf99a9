# Hold ECO on the routed lane, shift pass (ECO_MODE shift)
source $::env(PROJECT_DIR)/flow/scripts/lane_eco_load.tcl

# Strobe mux on the clk_phy port
# The tree builder took the mux's clk_phy input for a sink and gave it eight delay buffers
# to match the register tree. That input carries a clock only in test mode, where it put
# the strobe-domain flops 170 ps behind the others, so the mux is fed from the port instead.
set mux_pin [$block findITerm u_rdqs_mux/u_mux/A1]
set leg_nets {}
set leg_cells {}
set net [$mux_pin getNet]
while { [$net getName] ne "clk_phy" } {
  set driver [$net getFirstOutput]
  lappend leg_nets $net
  lappend leg_cells [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
$mux_pin disconnect
$mux_pin connect $net
foreach inst $leg_cells {
  puts "ECO: removed [$inst getName] from the strobe mux's clk_phy leg"
  odb::dbInst_destroy $inst
}
foreach leg_net $leg_nets {
  odb::dbNet_destroy $leg_net
}

# Hold margins are in the libraries' unit, ps
read_sdc $::env(LANE_SHIFT_SDC)
puts "ECO: shift mode, before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
puts "ECO: shift mode, after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set names [list "pin u_rdqs_mux/u_mux/A1"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend names "cell $name"
  }
}
set file [open $shift_cells w]
puts $file [join $names \n]
close $file
write_db $shift_odb
exit
