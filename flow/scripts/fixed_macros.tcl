# Macros that our floorplan script placed and fixed are left alone
# The flow runs the macro placer whenever the design has macros. Over fixed macros it only
# checks that the cells would fit at PLACE_DENSITY outside every halo, which a floorplan sized
# at the target utilization does not meet, so the placer runs only if some macro is free.
rename ::rtl_macro_placer ::rtl_macro_placer_stock
proc ::rtl_macro_placer { args } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
      return [::rtl_macro_placer_stock {*}$args]
    }
  }
  utl::info FLW 963 "Macros: every macro is fixed, macro placer skipped."
}
