# Clock gate Liberty for shift-mode sessions
# The ASAP7 ICG cells time CLK to GCLK by a default arc, the only one with a rise, and by a
# falling-only arc under the condition (ENA) + (!ENA * SE). OpenSTA disables a default arc as
# soon as another arc between the same pins has a condition that the constants make true. With
# SE held at 1 in shift mode, every gate then passes falling edges alone and the registers behind
# it are never timed. The copies made here drop that condition, so the falling-only arc always
# counts and the default arc stays in use, while SE keeps its constant and everything else reads
# as before.

# A temporary copy of a library with its clock gates mended, or the library itself if it holds
# no clock gate. The caller deletes the copy once it is read.
proc shift_liberty_copy { library } {
  set channel [open $library]
  if { [file extension $library] eq ".gz" } {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  if { $gates == 0 } {
    return $library
  }
  set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if { $mended != $gates } {
    error "$library: $gates clock gates, but $mended of their CLK to GCLK arcs have the expected condition"
  }
  regsub {\.lib(\.gz)?$} [file tail $library] {} name
  set channel [file tempfile copy $name.lib]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# ORFS's read_liberty.tcl on mended copies of every corner's libraries
proc read_shift_liberty { } {
  set copies {}
  set keys LIB_FILES
  if { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" } {
    set keys [lmap corner $::env(CORNERS) { string cat [string toupper $corner] _LIB_FILES }]
  }
  foreach key $keys {
    set stock($key) $::env($key)
    set libraries {}
    foreach library $::env($key) {
      set file [shift_liberty_copy $library]
      if { $file ne $library } {
        lappend copies $file
      }
      lappend libraries $file
    }
    set ::env($key) $libraries
  }
  if { [llength $copies] == 0 } {
    error "no clock gate cell in $keys"
  }
  try {
    uplevel #0 { source $::env(SCRIPTS_DIR)/read_liberty.tcl }
  } finally {
    foreach key $keys {
      set ::env($key) $stock($key)
    }
    file delete {*}$copies
  }
  puts "Shift Liberty: [llength $copies] libraries read with the clock gates' falling arc unconditional"
}
