# Macro legality: placed and fixed, inside the core, upright or mirrored, no overlaps
set block [ord::get_db_block]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if { $other == $inst || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

foreach fault $faults {
  puts "Macros: $fault"
}
if { [llength $faults] > 0 } {
  utl::error FLW 941 "Macros: [llength $faults] placement faults."
}
utl::info FLW 942 "Macros: [llength $macros] placed legally."
