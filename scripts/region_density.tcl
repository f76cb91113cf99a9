# Standard-cell density of the top by region, from a placed or later database (DENSITY_ODB)
# Regions: the north strip above the lanes, the west region west of lane 0, and the south
# pockets between the lanes (below the capture-log SRAMs and in the channels). Each region is
# cut into DENSITY_BIN um squares (default 10); a bin's free area is its row area outside the
# macros and their halos. For each region the report gives the cells' area against the free
# area, the pins per um2, and the bins at or above 60% of their free area. It reports only:
# it fails when it cannot read its database or finds no lane.
source [file join [file dirname [info script]] report_procs.tcl]
set ::label "density"

set odb [readable [expr { [info exists ::env(DENSITY_ODB)] ? $::env(DENSITY_ODB) : "" }]]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr { [info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0 }]

# Lanes fix the regions' borders
set lane_top 0.0
set lane_west 1e9
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set hx0 0; set hy0 0; set hx1 0; set hy1 0
  if { $halo ne "NULL" } {
    set hx0 [$halo xMin]; set hy0 [$halo yMin]; set hx1 [$halo xMax]; set hy1 [$halo yMax]
  }
  lappend macros [list [expr { ([$box xMin] - $hx0) / double($dbu) }] \
    [expr { ([$box yMin] - $hy0) / double($dbu) }] [expr { ([$box xMax] + $hx1) / double($dbu) }] \
    [expr { ([$box yMax] + $hy1) / double($dbu) }]]
  if { [[$inst getMaster] getName] eq "byte_lane" } {
    set lane_top [expr { max($lane_top, ([$box yMax] + $hy1) / double($dbu)) }]
    set lane_west [expr { min($lane_west, ([$box xMin] - $hx0) / double($dbu)) }]
  }
}
if { $lane_top == 0.0 } {
  stop "no byte_lane instance in $odb"
}

proc region_of { x y } {
  if { $y >= $::lane_top } {
    return north
  } elseif { $x < $::lane_west } {
    return west
  }
  return pockets
}

proc overlap { a0 a1 b0 b1 } {
  return [expr { max(0.0, min($a1, $b1) - max($a0, $b0)) }]
}

# Free row area per bin
set nx 0
set ny 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [expr { [$box xMin] / double($dbu) }]
  set ry0 [expr { [$box yMin] / double($dbu) }]
  set rx1 [expr { [$box xMax] / double($dbu) }]
  set ry1 [expr { [$box yMax] / double($dbu) }]
  for { set i [expr { int($rx0 / $bin) }] } { $i * $bin < $rx1 } { incr i } {
    for { set j [expr { int($ry0 / $bin) }] } { $j * $bin < $ry1 } { incr j } {
      set bx0 [expr { $i * $bin }]; set bx1 [expr { $bx0 + $bin }]
      set by0 [expr { $j * $bin }]; set by1 [expr { $by0 + $bin }]
      set area [expr { [overlap $rx0 $rx1 $bx0 $bx1] * [overlap $ry0 $ry1 $by0 $by1] }]
      if { $area <= 0 } {
        continue
      }
      # Rows under a macro's halo stay free of cells
      foreach m $macros {
        lassign $m mx0 my0 mx1 my1
        set ox [overlap [expr { max($rx0, $bx0) }] [expr { min($rx1, $bx1) }] $mx0 $mx1]
        set oy [overlap [expr { max($ry0, $by0) }] [expr { min($ry1, $by1) }] $my0 $my1]
        set area [expr { $area - $ox * $oy }]
      }
      if { $area > 0 } {
        set key $i,$j
        if { ![info exists free($key)] } {
          set free($key) 0.0
          set cells($key) 0.0
          set pins($key) 0
        }
        set free($key) [expr { $free($key) + $area }]
      }
    }
  }
}

set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set key [expr { int($x / $bin) }],[expr { int($y / $bin) }]
  if { ![info exists free($key)] } {
    set free($key) 0.0
    set cells($key) 0.0
    set pins($key) 0
  }
  set cells($key) [expr { $cells($key) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signal
    }
  }
  incr pins($key) $signal
  incr total_cells
}
if { $total_cells == 0 } {
  stop "no placed standard cell in $odb"
}

foreach region {north west pockets} {
  set sum($region) 0.0
  set room($region) 0.0
  set count($region) 0
  set dense($region) 0
  set worst($region) 0.0
  set bins($region) 0
}
foreach key [array names free] {
  lassign [split $key ,] i j
  set region [region_of [expr { ($i + 0.5) * $bin }] [expr { ($j + 0.5) * $bin }]]
  set sum($region) [expr { $sum($region) + $cells($key) }]
  set room($region) [expr { $room($region) + $free($key) }]
  incr count($region) $pins($key)
  # Bins with less than a quarter of their area free are edge slivers; they count in the sums only
  if { $free($key) >= 0.25 * $bin * $bin } {
    incr bins($region)
    set fill [expr { $cells($key) / $free($key) }]
    set worst($region) [expr { max($worst($region), $fill) }]
    if { $fill >= 0.6 } {
      incr dense($region)
    }
  }
}

puts [format "info  %s  %s, %.0f um bins, lanes' top at %.2f um, lane 0 at x %.2f um" $::label \
  [file tail $odb] $bin $lane_top $lane_west]
foreach region {north west pockets} {
  if { $room($region) <= 0 } {
    stop "region $region has no free row area"
  }
  puts [format "info  %s  %-8s cells %8.1f of %8.1f um2 free (%4.1f%%), %.2f pins/um2, worst bin %4.1f%%, %d of %d bins at 60%% or more" \
    $::label $region $sum($region) $room($region) [expr { 100 * $sum($region) / $room($region) }] \
    [expr { $count($region) / $room($region) }] [expr { 100 * $worst($region) }] $dense($region) \
    $bins($region)]
}
