# After global placement: macro legality, then scan chains by location
# Pins are placed in the floorplan, so the global placement without pins is skipped and cells
# have no location before this step.
source $::env(PROJECT_DIR)/flow/scripts/check_macros.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
