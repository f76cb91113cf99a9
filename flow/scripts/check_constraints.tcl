# Constraint checks on the netlist with scan flops
# Swapping a flop deletes its instance, and every exception that named it loses it here. So the
# SDC is read again on a copy of this database in a second session, which checks it and writes
# the SDC that this stage hands on.
set ::env(SDC_SESSION_ODB) $::env(OBJECTS_DIR)/scan_netlist.odb
set ::env(SDC_SESSION_OUT) $::env(OBJECTS_DIR)/scan_netlist.sdc
file delete -force $::env(SDC_SESSION_OUT)
write_db $::env(SDC_SESSION_ODB)
set session_error [catch {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
    $::env(PROJECT_DIR)/flow/scripts/constraint_session.tcl 2>@1
} session_log]
file delete $::env(SDC_SESSION_ODB)

set lines [split $session_log "\n"]
if { $session_error } {
  puts [join [lrange $lines end-40 end] "\n"]
  utl::error FLW 912 "Constraints: $::env(LEVEL_SDC_FILE) has a query that matches nothing, an\
    unconstrained endpoint, or does not read."
}
puts [join [lsearch -all -inline $lines Constraints:*] "\n"]
utl::info FLW 914 "Constraints: every query matches and every endpoint is constrained."

rename ::orfs_write_sdc ""
proc ::orfs_write_sdc { output_file } {
  file copy -force $::env(SDC_SESSION_OUT) $output_file
}
