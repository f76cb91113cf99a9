# Supply checks after the grid: every supply pin on a net, every supply net whole
set block [ord::get_db_block]

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  utl::error FLW 931 "Supplies: [llength $floating] supply pins on no net, first\
    [lrange $floating 0 9]."
}

# Before placement the cells are not on the rails yet
set grid_args {}
if { ![env_var_equals SUPPLY_CHECK_PLACED 1] } {
  lappend grid_args -floorplanning
}
if { [env_var_equals SUPPLY_PINS_REQUIRED 0] } {
  lappend grid_args -dont_require_terminals
}

set supplies 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    puts "Supplies: check_power_grid -net [$net getName]"
    check_power_grid -net [$net getName] {*}$grid_args
    incr supplies
  }
}
if { $supplies < 2 } {
  utl::error FLW 932 "Supplies: $supplies supply nets, expected power and ground."
}
utl::info FLW 933 "Supplies: $supplies supply nets checked."
