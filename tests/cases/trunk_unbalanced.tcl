# Case for the trunk report: the shared tap buffer replaced by the kit's slowest hold cell, which
# puts the shared divider set some 90 ps behind the lanes at SS. (Shrunk to BUFx2 alone, it lagged
# by 17.1 ps on the second pass's tree, inside the 20 ps limit.)
read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]
set tap [$block findInst clk_trunk_tap_shared]
if { $tap == "NULL" } {
  puts "FAIL  $::env(CASE_ODB_IN) has no clk_trunk_tap_shared"
  exit 1
}
$tap swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
write_db $::env(CASE_ODB_OUT)
exit 0
