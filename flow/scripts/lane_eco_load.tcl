# Hold ECO on the routed lane: the session's start, shared by its two passes
# OpenSTA can neither replace nor unset an input delay with a reference pin, so the second
# mode's SDC cannot follow the first in one session. The shift pass (lane_eco_shift.tcl) hands
# its database and the names of its new and resized cells to the functional pass
# (lane_eco_func.tcl), which legalises and routes. ECO_MODE names the pass.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# The shift pass reads the clock gates so that a gate held open by SE passes the rising edge
if { $::env(ECO_MODE) eq "shift" } {
  source $::env(PROJECT_DIR)/flow/scripts/shift_liberty.tcl
  read_shift_liberty
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
set shift_odb $::env(OBJECTS_DIR)/lane_eco_shift.odb
set shift_cells $::env(OBJECTS_DIR)/lane_eco_shift.txt
if { $::env(ECO_MODE) eq "shift" } {
  read_db $::env(ECO_SOURCE_ODB)
} else {
  read_db $shift_odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics
# The routed lane's SPEF is read once for each corner, since a single read leaves the fast
# corner's hold a few ps off. Extraction is not run here: it rewrites every wire in the
# database, and detailed routing then found some 400,000 violations on untouched nets. In
# the functional pass the shift pass's new nets have no parasitics and take wire load models.
# The stale wires of the nets they split still count, which is close, since hold buffers sit
# next to their loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# Cells and places before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set ::clock_tree_built 1

