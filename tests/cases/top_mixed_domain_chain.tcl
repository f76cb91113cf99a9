# Placed top with one clk_h flop moved into the pclk chain, a lockup latch on each side
# The clk_h chain is closed over the gap, so that both chains still run from port to port and
# only the mix of former clock domains is wrong.
read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]

proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $iterm
    }
    if { [regexp {^(BUF|INV|DLL)} [[$inst getMaster] getName]] } {
      set found [next_scan_input [[$inst getFirstOutput] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return "NULL"
}

# Tenth flop of the first pclk chain and of the first clk_h chain in the stitcher's report
set report_path [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_path]
set domain ""
set picked {}
while { [gets $report line] >= 0 } {
  if { [regexp {^chain \d+ .* domain (\S+) flops} $line -> domain] } {
    set position 0
  } elseif { [regexp {^  (\S+) SDFH} $line -> name] && $domain in {pclk clk_h} \
    && [incr position] == 10 && ![dict exists $picked $domain] } {
    dict set picked $domain $name
  }
}
close $report
if { [dict size $picked] != 2 } {
  utl::error FLW 958 "Case: $report_path has no pclk and clk_h chains of ten flops."
}
set flop_of {}
foreach inst [$block getInsts] {
  dict set flop_of [string map {\\ {}} [$inst getName]] $inst
}
set pclk_flop [dict get $flop_of [dict get $picked pclk]]
set moved [dict get $flop_of [dict get $picked clk_h]]

# clk_h chain closed over the moved flop
set pclk_next [next_scan_input [[$pclk_flop findITerm QN] getNet]]
set moved_next [next_scan_input [[$moved findITerm QN] getNet]]
if { $pclk_next == "NULL" || $moved_next == "NULL" } {
  utl::error FLW 959 "Case: no scan input after [$pclk_flop getName] or [$moved getName]."
}
set gap_net [[$moved findITerm SI] getNet]
$moved_next disconnect
$moved_next connect $gap_net

# Moved flop between two lockups in the pclk chain
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set pclk_net [$pclk_next getNet]
$pclk_next disconnect
set sources [list $pclk_net $pclk_flop [[$moved findITerm QN] getNet] $moved]
set sinks [list [$moved findITerm SI] $pclk_next]
foreach {net clocked} $sources sink $sinks side {into out_of} {
  set latch [odb::dbInst_create $block $latch_master case_lockup_$side]
  set latch_net [odb::dbNet_create $block case_lockup_${side}_q]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$clocked findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  $latch setLocation {*}[$clocked getLocation]
  $latch setPlacementStatus PLACED
  $sink disconnect
  $sink connect $latch_net
}
puts "Case: [dict get $picked clk_h] moved into the pclk chain after [dict get $picked pclk]"

write_db $::env(CASE_ODB_OUT)
