# Case for the trunk report: the shared tap buffer shrunk to BUFx2, which puts the shared divider
# set about 20 ps behind the lanes at SS
read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]
set tap [$block findInst clk_trunk_tap_shared]
if { $tap == "NULL" } {
  puts "FAIL  $::env(CASE_ODB_IN) has no clk_trunk_tap_shared"
  exit 1
}
$tap swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
write_db $::env(CASE_ODB_OUT)
exit 0
