# Stray escapes in the clock step's names
# The clock step names its delay stages after tree buffers whose names hold an escaped '/', and
# its map of '/' to '_' keeps the backslash (clkbuf_2_1_0_u_apb_regfile\__1577__delay1). OpenSTA's
# SPEF reader refuses such a name (STA-1670), so those nets and cells are renamed before the
# final report extracts the top.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if { [string first "\\_" $name] < 0 } {
    continue
  }
  set clean [string map [list "\\_" "_"] $name]
  set taken [expr { [string match *dbNet* $object] ? [$block findNet $clean] : [$block findInst $clean] }]
  if { $taken ne "NULL" } {
    utl::error FLW 993 "Top names: $clean is taken, $name cannot be renamed."
  }
  $object rename $clean
  incr renamed
}
puts "Top names: $renamed nets and cells renamed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
