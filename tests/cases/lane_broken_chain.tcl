# Placed lane with one link of chain 3 cut: the sixth flop's SI moved onto its own D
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

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for { set stage 0 } { $stage < 6 } { incr stage } {
  set scan_input [next_scan_input $net]
  if { $scan_input == "NULL" } {
    utl::error FLW 961 "Case: chain 3 has fewer than six flops to cut."
  }
  set net [[[$scan_input getInst] findITerm QN] getNet]
}
set data [[[$scan_input getInst] findITerm D] getNet]
$scan_input disconnect
$scan_input connect $data
puts "Case: chain 3 cut ahead of [[$scan_input getInst] getName]"

write_db $::env(CASE_ODB_OUT)
