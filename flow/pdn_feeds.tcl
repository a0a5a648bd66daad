# =============================================================================
# pdn_feeds.tcl    Supply pins at the bump points on M9
# =============================================================================

# The node controller's bumps reach the M9 straps on a 50 um grid. Each bump
# is a pad of 16 um by 16 um, so each net gets a pin on every strap of its
# own that runs under the pad, over the pad's length. A single point per bump
# would charge M9's sheet resistance of the whole pad to the grid.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m9    [$tech findLayer M9]
set pitch [expr {50 * $dbu}]
set half  [expr {8 * $dbu}]

# Pad centres along one side: from 25 um as in release 1.1, or centred on
# the die. Only a pad that lies wholly on the die counts.
proc pad_centres {length pitch half grid} {
  if {$grid eq "centred"} {
    set count [expr {($length - 2 * $half) / $pitch + 1}]
    set first [expr {($length - ($count - 1) * $pitch) / 2}]
  } else {
    set first [expr {$pitch / 2}]
  }
  set centres {}
  for {set centre $first} {$centre + $half <= $length} {incr centre $pitch} {
    if {$centre - $half >= 0} {
      lappend centres $centre
    }
  }
  return $centres
}

set grid    [expr {[info exists ::env(LL_BUMP_GRID)] ? $::env(LL_BUMP_GRID) : "released"}]
set planned $::env(LL_FEED_PADS)
set pad_xs  [pad_centres [$die dx] $pitch $half $grid]
set pad_ys  [pad_centres [$die dy] $pitch $half $grid]
puts [format "feeds: %s bump grid, pads at x %s and y %s um" $grid \
      [join [lmap x $pad_xs {format %.3f [expr {double($x) / $dbu}]}] ", "] \
      [join [lmap y $pad_ys {format %.3f [expr {double($y) / $dbu}]}] ", "]]

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  set fed 0
  foreach y $pad_ys {
    foreach x $pad_xs {
      set under {}
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$y - $half < $y0 || $y + $half > $y1} {
          continue
        }
        if {$x1 < $x - $half || $x0 > $x + $half} {
          continue
        }
        lappend under [list $x0 $x1]
      }
      foreach strap $under {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [lindex $strap 0] [expr {$y - $half}] [lindex $strap 1] [expr {$y + $half}]
        $pin setPlacementStatus FIRM
      }
      if {[llength $under] > 0} {
        incr fed
      }
    }
  }
  puts [format "feeds: %s at %d of %d pads, %d planned" $net_name $fed [expr {[llength $pad_xs] * [llength $pad_ys]}] $planned]
  if {$fed < $planned} {
    error "feeds: $net_name reaches $fed pads, fewer than the $planned planned"
  }
}

# The monitor's corridor needs the straps in place
source $::env(LL_PORT_ROOT)/flow/monitor.tcl

source $::env(LL_PORT_ROOT)/flow/layer_rc.tcl
