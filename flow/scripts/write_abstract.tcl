# Views of a hardened level for the one corner ABSTRACT_CORNER
# Each corner gets a session of its own: with several loaded, every view takes the slow
# clock-to-output. The SDC is read without set_driving_cell, since write_timing_model would count
# a port driver into every arc of the view.
set view_corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $view_corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set sdc [open $::env(LEVEL_SDC_FILE)]
set text [read $sdc]
close $sdc
regsub -all -line {^[ \t]*set_driving_cell([^\n]*\\\n)*[^\n]*$} $text {} text
set view_sdc $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
set sdc [open $view_sdc w]
puts -nonewline $sdc $text
close $sdc
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

regexp {^(\d)} $::env(ABSTRACT_SOURCE) -> stage
if { $stage >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
