# =============================================================================
# congestion_map.tcl    Global-route overflow by layer and region
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# density_map.tcl sources this script for its regions and names its own check
if {![info exists check]} {
  set check congestion
}

# A check that cannot run fails like one that finds too much
proc give_up {reason} {
  puts "FAIL $::check: $reason"
  exit 2
}

proc um {value} {
  upvar #0 dbu dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc box_um {box} {
  join [lmap value $box {um $value}] " "
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set database [setting CONGESTION_DB ""]
if {$database eq "" || ![file readable $database]} {
  give_up "no readable database in CONGESTION_DB ($database)"
}

# -----------------------------------------------------------------------------
# Database, or a new global route
# -----------------------------------------------------------------------------

# The stored grid is what the flow's last incremental route left for
# detailed routing. CONGESTION_REROUTE=1 routes the block again as the
# first route of the flow's global route step does from 4_cts. The liberty
# and constraints mark the clock nets, and the platform's wire values and
# layer settings come from the scripts in CONGESTION_ROUTE_SETUP; without
# any of them the route differs from the flow's.
set reroute [setting CONGESTION_REROUTE 0]
if {$reroute} {
  set libraries [setting CONGESTION_LIBS ""]
  set sdc       [setting CONGESTION_SDC ""]
  set setup     [setting CONGESTION_ROUTE_SETUP ""]
  if {$libraries eq "" || $sdc eq "" || $setup eq ""} {
    give_up "a new route needs CONGESTION_LIBS, CONGESTION_SDC and CONGESTION_ROUTE_SETUP"
  }
  foreach library $libraries {
    read_liberty $library
  }
}
if {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL" || $block eq ""} {
  give_up "$database holds no block"
}
set dbu  [$block getDbUnitsPerMicron]
set die  [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]

if {$reroute} {
  set failed [catch {
    read_sdc $sdc
    foreach script $setup {
      source $script
    }
    pin_access
    global_route -congestion_iterations 30 -verbose
  } message]
  if {$failed} {
    give_up "the new global route of $database stopped: $message"
  }
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set pin_strip [expr {round([setting CONGESTION_PIN_STRIP 8.0] * $dbu)}]
set ring      [expr {round([setting CONGESTION_RING 4.0] * $dbu)}]
set margin    [expr {round([setting CONGESTION_CORRIDOR_MARGIN 2.0] * $dbu)}]
set edge      [expr {round([setting CONGESTION_EDGE 5.0] * $dbu)}]
set channel   [expr {round([setting CONGESTION_CHANNEL 20.0] * $dbu)}]

set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [box_of [$blockage getBBox]]
  }
}
if {[llength $keepouts] == 0} {
  give_up "no keep-out (hard placement blockage) in $database"
}

# Pin edge of each macro: the side nearest the middle of its signal pins
set macros {}
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [box_of [$inst getBBox]]
  lappend macros $box
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pins [concat $pins [box_of [$iterm getBBox]]]
    }
  }
  if {[llength $pins] == 0} {
    give_up "macro [$inst getName] has no signal pins"
  }
  set xs [lmap {x0 y0 x1 y1} $pins {expr {($x0 + $x1) / 2}}]
  set ys [lmap {x0 y0 x1 y1} $pins {expr {($y0 + $y1) / 2}}]
  set px [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set py [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign $box x0 y0 x1 y1
  set side [lindex [lsort -integer -index 1 [list \
    [list west [expr {$px - $x0}]] [list east [expr {$x1 - $px}]] \
    [list south [expr {$py - $y0}]] [list north [expr {$y1 - $py}]]]] 0 0]
  switch $side {
    west  { lappend strips [list [expr {$x0 - $pin_strip}] $y0 $x0 $y1] }
    east  { lappend strips [list $x1 $y0 [expr {$x1 + $pin_strip}] $y1] }
    south { lappend strips [list $x0 [expr {$y0 - $pin_strip}] $x1 $y0] }
    north { lappend strips [list $x0 $y1 $x1 [expr {$y1 + $pin_strip}]] }
  }
  puts [format "macro %-40s pin edge %-5s strip %s um" [$inst getName] $side [box_um [lindex $strips end]]]
}
if {[llength $macros] == 0} {
  give_up "no macros in $database"
}

# The corridor is made of the routing obstructions that start at the die's
# edge. Its margin covers the tracks pushed aside beside it.
set corridor {}
foreach obstruction [$block getObstructions] {
  set box [box_of [$obstruction getBBox]]
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  if {$x0 <= $dx0 || $y0 <= $dy0 || $x1 >= $dx1 || $y1 >= $dy1} {
    if {$corridor eq ""} {
      set corridor $box
    } else {
      lassign $corridor cx0 cy0 cx1 cy1
      set corridor [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
    }
  }
}
if {$corridor eq ""} {
  give_up "no corridor (routing obstruction from the die's edge) in $database"
}
puts "corridor: [box_um $corridor] um"

# Macro groups are macros that touch one another
set groups $macros
set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
      lassign [lindex $groups $i] ax0 ay0 ax1 ay1
      lassign [lindex $groups $j] bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set groups [lreplace [lreplace $groups $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

# Channels: gaps of 1 um up to the channel width between a group and the
# keep-out, another group or the core's edge, over their common span
set channels {}
set minimum [expr {round(1.0 * $dbu)}]
lassign $core kx0 ky0 kx1 ky1
foreach group $groups {
  lassign $group gx0 gy0 gx1 gy1
  set bodies [concat $keepouts [lsearch -all -inline -not -exact $groups $group] \
    [list [list $gx0 [expr {$ky0 - 1}] $gx1 $ky0] [list $gx0 $ky1 $gx1 [expr {$ky1 + 1}]] \
          [list [expr {$kx0 - 1}] $gy0 $kx0 $gy1] [list $kx1 $gy0 [expr {$kx1 + 1}] $gy1]]]
  foreach body $bodies {
    lassign $body bx0 by0 bx1 by1
    set left  [expr {max($gx0, $bx0)}]
    set right [expr {min($gx1, $bx1)}]
    set low   [expr {max($gy0, $by0)}]
    set high  [expr {min($gy1, $by1)}]
    if {$left < $right} {
      foreach {from to} [list $gy1 $by0 $by1 $gy0] {
        if {$to - $from >= $minimum && $to - $from <= $channel} {
          lappend channels [list $left $from $right $to]
        }
      }
    }
    if {$low < $high} {
      foreach {from to} [list $gx1 $bx0 $bx1 $gx0] {
        if {$to - $from >= $minimum && $to - $from <= $channel} {
          lappend channels [list $from $low $to $high]
        }
      }
    }
  }
}
foreach box [lsort -unique $channels] {
  puts "channel: [box_um $box] um"
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# A gcell, or a piece of the density map, belongs to the first region that
# holds its centre, in this order. The die-edge strips then take what lies
# within their width of the nearest die edge.
set region_names {
  pin_strip   "macro pin-edge strips"
  keepout     "keep-out and ring"
  corridor    "corridor"
  macro       "over the macros"
  channel     "channels"
  edge_west   "west pin strip"
  edge_east   "east pin strip"
  edge_north  "north pin strip"
  edge_south  "south pin strip"
  core        "rest of the core"
}
set region_boxes [dict create \
  pin_strip $strips \
  keepout   [lmap box $keepouts {grow $box $ring}] \
  corridor  [list [list [lindex $corridor 0] [expr {[lindex $corridor 1] - $margin}] \
                        [lindex $corridor 2] [expr {[lindex $corridor 3] + $margin}]]] \
  macro     $macros \
  channel   $channels]

proc region_of {x y} {
  upvar #0 region_boxes region_boxes die die edge edge
  dict for {name boxes} $region_boxes {
    foreach box $boxes {
      if {[inside $x $y $box]} {
        return $name
      }
    }
  }
  lassign $die x0 y0 x1 y1
  set nearest [lindex [lsort -integer -index 1 [list \
    [list edge_west [expr {$x - $x0}]] [list edge_east [expr {$x1 - $x}]] \
    [list edge_south [expr {$y - $y0}]] [list edge_north [expr {$y1 - $y}]]]] 0]
  if {[lindex $nearest 1] < $edge} {
    return [lindex $nearest 0]
  }
  return core
}

puts [format "widths: pin-edge strips %.1f um in front of each macro's pin edge, keep-out ring %.1f um,\
  corridor %.1f um above and below its band, die-edge strips %.1f um, channels 1 to %.1f um deep" \
  [expr {double($pin_strip) / $dbu}] [expr {double($ring) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($edge) / $dbu}] [expr {double($channel) / $dbu}]]

# The density map needs the regions alone
if {[info exists regions_only]} {
  return
}

# -----------------------------------------------------------------------------
# Gcell grid
# -----------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  give_up "$database holds no gcell grid, so it was not routed globally (CONGESTION_REROUTE=1 routes it)"
}
set columns [concat [$grid getGridX] [lindex $die 2]]
set rows    [concat [$grid getGridY] [lindex $die 3]]
set nx [expr {[llength $columns] - 1}]
set ny [expr {[llength $rows] - 1}]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set capacity 0
  for {set x 0} {$x < $nx} {incr x} {
    for {set y 0} {$y < $ny} {incr y} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
    }
  }
  if {$capacity > 0} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  give_up "the gcell grid of $database has no capacity on any layer"
}
puts [format "grid: %s, %d x %d gcells of %s um, layers %s, %s" $database $nx $ny \
  [um [expr {[lindex $columns 1] - [lindex $columns 0]}]] [join [lmap layer $layers {$layer getName}] " "] \
  [expr {$reroute ? "routed again in this session" : "as stored by the last global route"}]]

# -----------------------------------------------------------------------------
# Overflow
# -----------------------------------------------------------------------------

set layer_names [lmap layer $layers {$layer getName}]
foreach {name label} $region_names {
  foreach layer $layer_names {
    dict set tracks $name $layer 0
    dict set edges $name $layer 0
  }
  dict set capacity_of $name 0
  dict set usage_of $name 0
  dict set cells $name 0
}

set hot {}
for {set x 0} {$x < $nx} {incr x} {
  set x0 [lindex $columns $x]
  set x1 [lindex $columns [expr {$x + 1}]]
  for {set y 0} {$y < $ny} {incr y} {
    set y0 [lindex $rows $y]
    set y1 [lindex $rows [expr {$y + 1}]]
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr cells $region
    foreach layer $layers name $layer_names {
      set capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set usage    [expr {int([$grid getUsage $layer $x $y])}]
      dict incr capacity_of $region $capacity
      dict incr usage_of $region $usage
      if {$usage > $capacity} {
        set over [expr {$usage - $capacity}]
        dict set tracks $region $name [expr {[dict get $tracks $region $name] + $over}]
        dict set edges $region $name [expr {[dict get $edges $region $name] + 1}]
        lappend hot [list $over $name $region $x0 $y0 $x1 $y1 $usage $capacity]
      }
    }
  }
}

proc column_sum {table names layer} {
  set sum 0
  foreach name $names {
    incr sum [dict get $table $name $layer]
  }
  return $sum
}

set names [dict keys $tracks]
set total_tracks 0
set total_edges  0
puts ""
puts "Overflow by layer, $database"
puts [format "%-8s %8s %8s" Layer Tracks Edges]
foreach layer $layer_names {
  set layer_tracks [column_sum $tracks $names $layer]
  set layer_edges  [column_sum $edges $names $layer]
  incr total_tracks $layer_tracks
  incr total_edges  $layer_edges
  puts [format "%-8s %8d %8d" $layer $layer_tracks $layer_edges]
}
puts [format "%-8s %8d %8d" Total $total_tracks $total_edges]

puts ""
puts "Overflow by region and layer, tracks/edges; usage of the region's capacity on all layers"
set header [format "%-24s %7s" Region Gcells]
foreach layer $layer_names {
  append header [format " %9s" $layer]
}
puts "$header [format {%9s %7s} Total Usage]"
foreach {name label} $region_names {
  set line [format "%-24s %7d" $label [dict get $cells $name]]
  set region_tracks 0
  set region_edges  0
  foreach layer $layer_names {
    set layer_tracks [dict get $tracks $name $layer]
    set layer_edges  [dict get $edges $name $layer]
    incr region_tracks $layer_tracks
    incr region_edges  $layer_edges
    append line [format " %9s" $layer_tracks/$layer_edges]
  }
  set capacity [dict get $capacity_of $name]
  set usage [expr {$capacity > 0 ? 100.0 * [dict get $usage_of $name] / $capacity : 0}]
  puts "$line [format {%9s %6.1f%%} $region_tracks/$region_edges $usage]"
  dict set region_total $name $region_tracks
}

# Tiles of the die, north at the top, each with its overflow in tracks
set tile [expr {round([setting CONGESTION_TILE 10.0] * $dbu)}]
lassign $die dx0 dy0 dx1 dy1
set tile_columns [expr {($dx1 - $dx0 + $tile - 1) / $tile}]
set tile_rows    [expr {($dy1 - $dy0 + $tile - 1) / $tile}]
set tiles [dict create]
foreach entry $hot {
  lassign $entry over layer region x0 y0 x1 y1
  set key [list [expr {(($x0 + $x1) / 2 - $dx0) / $tile}] [expr {(($y0 + $y1) / 2 - $dy0) / $tile}]]
  dict incr tiles $key $over
}
puts ""
puts [format "Overflow tracks by %.0f um tile from x %s um, north at the top (. none)" \
  [expr {double($tile) / $dbu}] [um $dx0]]
set header "   y \\ x"
for {set column 0} {$column < $tile_columns} {incr column} {
  append header [format "%4d" [expr {$column * $tile / $dbu}]]
}
puts $header
for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%8d" [expr {$row * $tile / $dbu}]]
  for {set column 0} {$column < $tile_columns} {incr column} {
    set count [expr {[dict exists $tiles [list $column $row]] ? [dict get $tiles [list $column $row]] : "."}]
    append line [format "%4s" $count]
  }
  puts $line
}

puts ""
puts "Worst gcell edges"
foreach entry [lrange [lsort -integer -decreasing -index 0 $hot] 0 9] {
  lassign $entry over layer region x0 y0 x1 y1 usage capacity
  puts [format "  %-4s %-12s (%s) usage %d of %d, %d over" $layer $region [box_um [list $x0 $y0 $x1 $y1]] $usage $capacity $over]
}

# -----------------------------------------------------------------------------
# Map for the picture
# -----------------------------------------------------------------------------

set map_file [setting CONGESTION_MAP ""]
if {$map_file ne ""} {
  set map [open $map_file w]
  puts $map "die [box_um $die]"
  foreach box $macros {
    puts $map "macro [box_um $box]"
  }
  foreach box $keepouts {
    puts $map "keepout [box_um $box]"
  }
  puts $map "corridor [box_um $corridor]"
  dict for {name boxes} $region_boxes {
    foreach box $boxes {
      puts $map "region $name [box_um $box]"
    }
  }
  foreach entry $hot {
    lassign $entry over layer region x0 y0 x1 y1
    puts $map "overflow $layer [box_um [list $x0 $y0 $x1 $y1]] $over"
  }
  close $map
}

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

# No overflow may lie where detailed routing has no room to detour: in
# front of a macro's pins and around the keep-out
set limit [setting CONGESTION_LIMIT 201]
set at_pins    [dict get $region_total pin_strip]
set at_keepout [dict get $region_total keepout]
set verdict [format "%d tracks on %d edges, limit %d; macro pin-edge strips %d, keep-out ring %d" \
  $total_tracks $total_edges $limit $at_pins $at_keepout]
puts ""
if {$total_tracks <= $limit && $at_pins == 0 && $at_keepout == 0} {
  puts "PASS congestion: $verdict"
} else {
  puts "FAIL congestion: $verdict"
  exit 1
}
