# Placed lane with the power pin of one scan flop taken off its net
read_db $::env(CASE_ODB_IN)

foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}

set ::env(SUPPLY_CHECK_PLACED) 1
source $::env(PROJECT_DIR)/flow/scripts/check_supplies.tcl
