# =============================================================================
# macros.tcl    Macro groups north and south of the keep-out
# =============================================================================

# Each group is two columns of two macros with its west edge on the keep-out's
# west edge, the receive buffer flush with the north core edge and the
# transmit FIFO flush with the south one. All pins lie on the LEF's west edge,
# so the west column stays R0 and faces the link logic, and the east column
# is mirrored (MY) to face the core logic; the columns meet back to back.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The keep-out is the one hard placement blockage
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set rx_macros {}
set tx_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  switch -glob -- [$inst getName] {
    u_rxb* { lappend rx_macros $inst }
    u_txq* { lappend tx_macros $inst }
    default { error "macro [$inst getName] belongs to neither u_rxb nor u_txq" }
  }
}
if {[llength $rx_macros] != 4 || [llength $tx_macros] != 4} {
  error "expected 4 receive and 4 transmit macros, found [llength $rx_macros] and [llength $tx_macros]"
}

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

# Column by column from the core edge inwards: west top, west next, east top,
# east next
proc place_group {macros columns y_edge toward} {
  set master [[lindex $macros 0] getMaster]
  set height [$master getHeight]
  set slot   0
  foreach inst [lsort -command by_name $macros] {
    set column [expr {$slot / 2}]
    set row    [expr {$slot % 2}]
    set left   [lindex $columns $column]
    if {$toward < 0} {
      set bottom [expr {$y_edge - ($row + 1) * $height}]
    } else {
      set bottom [expr {$y_edge + $row * $height}]
    }
    $inst setOrient [expr {$column == 0 ? "R0" : "MY"}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr slot
  }
}

# The pins lie on M4 at the macro's west edge. Each group's core edge moves
# inwards by less than one M4 pitch until the pin centres meet the M4
# tracks.
set tech   [ord::get_db_tech]
set master [[lindex $rx_macros 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    break
  }
}
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set rows   [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set origin [lindex $rows 0]
set pitch  [expr {[lindex $rows 1] - $origin}]
set rx_bottom [expr {[$core yMax] - $height}]
set rx_bottom [expr {$rx_bottom - ($rx_bottom + $pin_y - $origin) % $pitch}]
set tx_bottom [$core yMin]
set tx_bottom [expr {$tx_bottom + ($pitch - ($tx_bottom + $pin_y - $origin) % $pitch) % $pitch}]

set west   [$keepout xMin]
set east   [expr {$west + $width}]

place_group $rx_macros [list $west $east] [expr {$rx_bottom + $height}] -1
place_group $tx_macros [list $west $east] $tx_bottom 1
# A via dropped onto a pin from M5 overhangs it on M4 and comes too close
# to the macro's M4 supply pins beside it. A narrow M5 obstruction along
# each pin edge makes the router reach the pins along M4 from outside.
set m5 [$tech findLayer M5]
set inside  [expr {round(0.100 * $dbu)}]
set outside [expr {round(0.030 * $dbu)}]
foreach inst [concat $rx_macros $tx_macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $outside}] [$box yMin] \
      [expr {[$box xMin] + $inside}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $inside}] [$box yMin] \
      [expr {[$box xMax] + $outside}] [$box yMax]
  }
}

# Hold buffers for the macro inputs go beside the pin edges: global
# placement leaves a strip in front of each edge empty, which repair fills
set strip [expr {round(3.0 * $dbu)}]
set halo  [expr {round(2.0 * $dbu)}]
foreach group [list $rx_macros $tx_macros] {
  set x0 [$core xMax]
  set y0 [$core yMax]
  set x1 [$core xMin]
  set y1 [$core yMin]
  foreach inst $group {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach {left right} [list [expr {$x0 - $halo - $strip}] [expr {$x0 - $halo}] \
                             [expr {$x1 + $halo}] [expr {$x1 + $halo + $strip}]] {
    [odb::dbBlockage_create $block $left $y0 $right $y1] setSoft
  }
}

foreach inst [concat $rx_macros $tx_macros] {
  set box [$inst getBBox]
  puts [format "macro %-40s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
