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

  for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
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
    }
  }
}

# The monitor's corridor needs the straps in place
source $::env(LL_PORT_ROOT)/flow/monitor.tcl

source $::env(LL_PORT_ROOT)/flow/layer_rc.tcl
