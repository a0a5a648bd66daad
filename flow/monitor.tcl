# =============================================================================
# monitor.tcl    Signal corridor from the keep-out to the west edge
# =============================================================================

# The top level routes the monitor's signals on M5 and M6 from the west edge
# into the keep-out. The corridor is kept free of the block's signals by
# routing blockages beside the straps, which stay whole, so it runs after the
# grid is built.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}

# -----------------------------------------------------------------------------
# Band between two M6 strap pairs
# -----------------------------------------------------------------------------

proc strap_boxes {block layer} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# The band is as close to the keep-out's center as the M6 straps allow, with
# a spacing of one track to either strap
set m5      [$tech findLayer M5]
set m6      [$tech findLayer M6]
set height  [expr {round($::env(LL_CORRIDOR_HEIGHT) * $dbu)}]
set reach   [expr {round($::env(LL_CORRIDOR_REACH) * $dbu)}]
set spacing [expr {[$m6 getPitch]}]
set x0      [$die xMin]
set x1      [expr {[$keepout xMin] + $reach}]
set center  [expr {([$keepout yMin] + [$keepout yMax]) / 2}]

set edges {}
foreach box [strap_boxes $block $m6] {
  lassign $box bx0 by0 bx1 by1
  if {$bx0 < $x1 && $bx1 > $x0} {
    lappend edges [list $by0 $by1]
  }
}
set edges [lsort -integer -index 0 $edges]

set best {}
set low  [$keepout yMin]
foreach edge [concat $edges [list [list [$keepout yMax] [$keepout yMax]]]] {
  lassign $edge by0 by1
  set gap_low  [expr {$low + $spacing}]
  set gap_high [expr {$by0 - $spacing}]
  if {$gap_high - $gap_low >= $height} {
    set y0 [expr {max($gap_low, min($gap_high - $height, $center - $height / 2))}]
    set distance [expr {abs($y0 + $height / 2 - $center)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $y0 $distance]
    }
  }
  set low [expr {max($low, $by1)}]
}
if {$best eq ""} {
  error "monitor: no gap of [expr {double($height) / $dbu}] um between the M6 straps beside the keep-out"
}
set y0 [lindex $best 0]
set y1 [expr {$y0 + $height}]

# -----------------------------------------------------------------------------
# Blockages
# -----------------------------------------------------------------------------

# M6 in one piece. M5 between its straps, which cross the band, with one
# track of spacing to each.
odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1
set pieces 1

set spacing [$m5 getPitch]
set crossing {}
foreach box [strap_boxes $block $m5] {
  lassign $box bx0 by0 bx1 by1
  if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
    lappend crossing [list $bx0 $bx1]
  }
}
set left $x0
foreach strap [concat [lsort -integer -index 0 $crossing] [list [list $x1 $x1]]] {
  lassign $strap bx0 bx1
  set right [expr {min($x1, $bx0 - $spacing)}]
  if {$right > $left + $spacing} {
    odb::dbObstruction_create $block $m5 $left $y0 $right $y1
    incr pieces
  }
  set left [expr {max($left, $bx1 + $spacing)}]
}

puts [format "monitor corridor: (%.3f %.3f) to (%.3f %.3f) um on M5 and M6, %d blockages" \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $pieces]
