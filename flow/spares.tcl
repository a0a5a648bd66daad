# =============================================================================
# spares.tcl    Spare-cell groups after global placement
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set group_count $::env(LL_SPARE_GROUPS)
set mix         $::env(LL_SPARE_MIX)
set flavour     $::env(LL_SPARE_FLAVOUR)
set tie_master  $::env(LL_SPARE_TIE)$flavour
set control     $::env(LL_SPARE_CONTROL)
set weight      $::env(LL_SPARE_CONTROL_WEIGHT)
set margin      [expr {round($::env(LL_SPARE_MARGIN) * $dbu)}]
set group_rows  $::env(LL_SPARE_ROWS)

# -----------------------------------------------------------------------------
# Cell density by 2 um bins, control logic weighted
# -----------------------------------------------------------------------------

proc is_control {name prefixes} {
  foreach prefix $prefixes {
    if {[string match "$prefix.*" $name]} {
      return 1
    }
  }
  return 0
}

set bin [expr {2 * $dbu}]
array set bin_weight {}
array set bin_x {}
array set bin_y {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  set w [expr {[is_control [$inst getName] $control] ? $weight : 1}]
  if {![info exists bin_weight($key)]} {
    set bin_weight($key) 0
    set bin_x($key) 0.0
    set bin_y($key) 0.0
  }
  incr bin_weight($key) $w
  set bin_x($key) [expr {$bin_x($key) + $w * $x}]
  set bin_y($key) [expr {$bin_y($key) + $w * $y}]
}
set points {}
foreach key [lsort [array names bin_weight]] {
  set w $bin_weight($key)
  lappend points [list [expr {$bin_x($key) / $w}] [expr {$bin_y($key) / $w}] $w]
}

# -----------------------------------------------------------------------------
# Group centres
# -----------------------------------------------------------------------------

# Weighted k-means from a regular grid, so that the groups cover the whole
# standard-cell area and gather where the control logic is
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(sqrt(double($group_count) * $width / $height)))}]
set rows    [expr {int(ceil(double($group_count) / $columns))}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns && [llength $centres] < $group_count} {incr column} {
    lappend centres [list [expr {[$core xMin] + ($column + 0.5) * $width / $columns}] \
                          [expr {[$core yMin] + ($row + 0.5) * $height / $rows}]]
  }
}

proc nearest_centre {centres x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

for {set round 0} {$round < 40} {incr round} {
  set sums [lrepeat [llength $centres] {0 0.0 0.0}]
  foreach point $points {
    lassign $point x y w
    set index [nearest_centre $centres $x $y]
    lassign [lindex $sums $index] sw sx sy
    lset sums $index [list [expr {$sw + $w}] [expr {$sx + $w * $x}] [expr {$sy + $w * $y}]]
  }
  set moved 0.0
  set next {}
  foreach centre $centres sum $sums {
    lassign $sum sw sx sy
    if {$sw > 0} {
      set centre_next [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
    } else {
      set centre_next $centre
    }
    set moved [expr {max($moved, abs([lindex $centre_next 0] - [lindex $centre 0]) + abs([lindex $centre_next 1] - [lindex $centre 1]))}]
    lappend next $centre_next
  }
  set centres $next
  if {$moved < 0.1 * $dbu} {
    break
  }
}
puts "spares: group centres settled after [expr {$round + 1}] rounds"

# -----------------------------------------------------------------------------
# Scan flops and their domains
# -----------------------------------------------------------------------------

set domains {core core_clk link {phy_hi phy_lo} apb apb_clk}
set scan_flops {}
foreach {domain clocks} $domains {
  foreach cell [all_registers -cells -clock [get_clocks $clocks]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match {SDF*} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend scan_flops [list $x $y $domain $inst]
    }
  }
}

proc by_distance {flops x y} {
  set keyed [lmap flop $flops {
    list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] $flop
  }]
  lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }
}

# The domain's root net: up from a register through its clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![string match {ICG*} [$master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

# -----------------------------------------------------------------------------
# Group places
# -----------------------------------------------------------------------------

# A centre moves to the nearest cell area clear of the macros, the keep-out
# and the core edge
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of_obstacles {x y obstacles margin core} {
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
      || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

# Root-level clock sinks of each domain (ungated registers and clock gates)
# by 4 um cells
set reach [expr {round($::env(LL_SPARE_CLOCK_REACH) * $dbu)}]
set traced [dict create]
foreach flop $scan_flops {
  lassign $flop x y domain inst
  dict incr traced [list $domain [clock_root $inst]]
}
set roots [dict create]
foreach {key count} [lsort -stride 2 -index 1 -integer $traced] {
  dict set roots {*}$key
}
array set root_sinks {}
dict for {domain root} $roots {
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend root_sinks([expr {$x / $reach}],[expr {$y / $reach}]) [list $x $y $domain]
    }
  }
}

proc root_sink_near {x y domain reach} {
  upvar 1 root_sinks root_sinks
  set column [expr {$x / $reach}]
  set row    [expr {$y / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists root_sinks($key)]} {
        continue
      }
      foreach sink $root_sinks($key) {
        lassign $sink sx sy sink_domain
        if {($domain eq "" || $sink_domain eq $domain) && abs($sx - $x) <= $reach && abs($sy - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

proc majority {flops x y field count} {
  set votes [dict create]
  foreach flop [lrange [by_distance $flops $x $y] 0 [expr {$count - 1}]] {
    dict incr votes [lindex $flop $field]
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

# A group's flops join the tree beside a root-level sink of their domain:
# alone amid gated registers they became the latest sinks of the core tree,
# which grew by two levels. A centre therefore moves to the nearest cell
# area with such a sink within reach, and apart from the groups placed
# before it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacing    [expr {round($::env(LL_SPARE_SPACING) * $dbu)}]
set places {}
foreach centre $centres {
  lassign $centre cx cy
  set keyed {}
  foreach point $points {
    lassign $point x y
    if {[clear_of_obstacles $x $y $obstacles $margin $core]} {
      lappend keyed [list [expr {abs($x - $cx) + abs($y - $cy)}] $x $y]
    }
  }
  set place {}
  foreach candidate [lsort -real -index 0 $keyed] {
    lassign $candidate distance x y
    set x [expr {int([$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width)}]
    set y [expr {int([$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height)}]
    set apart 1
    foreach other $places {
      if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $spacing} {
        set apart 0
        break
      }
    }
    if {!$apart || ![root_sink_near $x $y {} $reach]} {
      continue
    }
    if {[root_sink_near $x $y [majority $scan_flops $x $y 2 32] $reach]} {
      set place [list $x $y]
      break
    }
  }
  if {$place eq {}} {
    error "spares: no place for the group at ([expr {$cx / $dbu}] [expr {$cy / $dbu}]) um"
  }
  puts [format "spares: centre (%.1f %.1f) placed at (%.1f %.1f) um" [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
    [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
  lappend places $place
}

# Numbered from south to north, then west to east
set places [lsort -integer -index 0 $places]
set places [lsort -integer -index 1 $places]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

proc cell_kind {master} {
  string tolower [regsub {x[0-9p]+$} $master {}]
}

# Cells of one group, longest first, shared out over the rows
set members [list [list tie $tie_master]]
foreach {cell count} $mix {
  set kind [cell_kind $cell]
  for {set index 1} {$index <= $count} {incr index} {
    lappend members [list ${kind}_$index $cell$flavour]
  }
}
set by_width {}
foreach member $members {
  set master [$db findMaster [lindex $member 1]]
  if {$master eq "NULL"} {
    error "spares: no cell [lindex $member 1]"
  }
  lappend by_width [list [$master getWidth] {*}$member]
}
set by_width [lsort -integer -decreasing -index 0 $by_width]

set spare_count 0
set tie_nets    {}
set kept        {}
set group 0
foreach place $places {
  incr group
  lassign $place cx cy
  set prefix [format "spare_g%02d_x%03dy%03d" $group [expr {round(double($cx) / $dbu)}] [expr {round(double($cy) / $dbu)}]]

  # Domain and unit of the nearest scan flops
  set ordered [by_distance $scan_flops $cx $cy]
  set domain  [majority $scan_flops $cx $cy 2 32]
  set units   [dict create]
  foreach flop [lrange $ordered 0 31] {
    dict incr units [lindex [split [[lindex $flop 3] getName] .] 0]
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  set root [dict get $roots $domain]

  # Rows below and above the centre, cells packed from its column outwards
  set row_cells [lrepeat $group_rows {}]
  set row_width [lrepeat $group_rows 0]
  foreach member $by_width {
    set row 0
    for {set index 1} {$index < $group_rows} {incr index} {
      if {[lindex $row_width $index] < [lindex $row_width $row]} {
        set row $index
      }
    }
    lset row_cells $row [concat [lindex $row_cells $row] [list $member]]
    lset row_width $row [expr {[lindex $row_width $row] + [lindex $member 0]}]
  }

  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  lappend tie_nets ${prefix}_tie_net
  for {set row 0} {$row < $group_rows} {incr row} {
    set y [expr {$cy + ($row - $group_rows / 2) * $row_height}]
    set x [expr {$cx - [lindex $row_width $row] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    foreach member [lindex $row_cells $row] {
      lassign $member cell_width kind master_name
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $cell_width}]

      if {$kind eq "tie"} {
        [$inst findITerm L] connect $tie_net
        lappend kept [$inst getName]
        continue
      }
      incr spare_count

      # A flop's clock is its domain's root. Its D and scan pins are tied too:
      # on a chain it would feed the next flop's SI, and the placed netlist's
      # proof, which pairs registers by name, finds no partner for it.
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $root
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match {sdfh*} $kind]} {
        lappend kept [$inst getName]
      }
    }
  }

  puts [format "spares: %s, %s domain, clock net %s, among %s" $prefix $domain [$root getName] $unit]
}

global_connect

# Repair and sizing leave the combinational spares, the ties and their nets
# alone. The flops stay free, or the clock tree stage could not hang them on
# a leaf of their domain's tree.
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]

puts "spares: $spare_count spares in $group groups, $group ties"
