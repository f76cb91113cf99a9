# Placed lane with rdqs_div moved from the south edge to the north edge
read_db $::env(CASE_ODB_IN)
source $::env(PROJECT_DIR)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
place_pin_row north rdqs_div [expr { $width / 2.0 + 3.0 }] [expr { $width / 2.0 + 3.0 }] M5

write_db $::env(CASE_ODB_OUT)
