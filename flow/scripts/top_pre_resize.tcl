# Scan enable and test mode trees
# The SDC holds test_mode low as it holds scan_en, so repair would leave the clock gates' test
# enables and the lanes' test pins on the port (test_mode reached the divider gates with 2.2 ns
# of slew). It is freed for this repair as well; the next step reads the SDC again.
source $::env(PROJECT_DIR)/flow/scripts/scan_enable_repair.tcl
unset_case_analysis [get_ports test_mode]
