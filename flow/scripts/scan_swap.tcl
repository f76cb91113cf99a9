# Scan flops by swapping masters in the database
# scan_replace crashes on this platform, so each DFFHQNxN becomes SDFHxN of the same Vt here.
# Both give QN = !D with SE low. Flops with an asynchronous clear or set (the capture FIFO's
# write pointer, the reset synchronisers) have no scan twin and stay as they are, as do the
# instances in SCAN_EXCLUDE. Until scan_stitch.tcl links the chains, each SI shares its flop's D,
# so the flop captures the same data in both modes and a synchroniser's first stage still drives
# nothing but its second. The new flop joins the old one's module, which the stitcher and
# check_floorplan query for synchronisers.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "Scan: no net scan_en in [$block getName]."
}

proc scan_excluded { name } {
  foreach pattern [env_var_or_empty SCAN_EXCLUDE] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set report [open $::env(REPORTS_DIR)/scan_flops.txt w]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  if { [string match DFFASRHQN* $master_name] } {
    puts $report "not scanned (asynchronous clear) $name"
    incr kept
    continue
  }
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    continue
  }
  if { [scan_excluded $name] } {
    puts $report "not scanned (excluded) $name"
    incr kept
    continue
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if { $module != "NULL" } {
    $module addInst $scan_inst
  }
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm SE] connect $scan_enable
  if { $data != "NULL" } {
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm SI] connect $data
  }
  if { $output != "NULL" } {
    [$scan_inst findITerm QN] connect $output
  }
  incr swapped
}

# Inserted clock gates pass every edge while shifting
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if { $tie_net == "NULL" } {
    continue
  }
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if { [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      set tie [$iterm getInst]
    }
  }
  if { $tie == "" } {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  if { [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr gates
}

puts $report "scan flops $swapped, flops left out $kept, clock gates on scan_en $gates"
close $report
utl::info FLW 902 "Scan: $swapped flops swapped, $kept left out, $gates clock gates on scan_en."
