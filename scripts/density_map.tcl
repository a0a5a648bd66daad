# =============================================================================
# density_map.tcl    Placement density by floorplan region
# =============================================================================

# Regions of the congestion map, with its settings and database
set check density
set regions_only 1
source [file join [file dirname [info script]] congestion_map.tcl]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0}
}

# -----------------------------------------------------------------------------
# Pieces of the core
# -----------------------------------------------------------------------------

# The core is cut at every edge of a region, macro and keep-out, so each
# piece lies in one region and is either free or covered. Only the corners
# of the die-edge strips, which are split on the diagonal, go whole to the
# region of their centre.
set covers [concat $macros $keepouts]
lassign $core kx0 ky0 kx1 ky1
lassign $die dx0 dy0 dx1 dy1
set xs [list $kx0 $kx1 [expr {$dx0 + $edge}] [expr {$dx1 - $edge}]]
set ys [list $ky0 $ky1 [expr {$dy0 + $edge}] [expr {$dy1 - $edge}]]
foreach box [concat {*}[dict values $region_boxes] $covers] {
  lassign $box x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique [lmap x $xs {expr {min(max($x, $kx0), $kx1)}}]]
set ys [lsort -integer -unique [lmap y $ys {expr {min(max($y, $ky0), $ky1)}}]]
set nx [expr {[llength $xs] - 1}]
set ny [expr {[llength $ys] - 1}]

set kinds {free rows cells taps fill}
foreach name [concat [dict keys $region_names] covered] {
  foreach kind $kinds {
    dict set area $name $kind 0
  }
}

# Pieces under a macro or the keep-out count as covered, whatever their region
set pieces {}
for {set i 0} {$i < $nx} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < $ny} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set region [region_of $x $y]
    foreach box $covers {
      if {[inside $x $y $box]} {
        set region covered
        break
      }
    }
    lappend pieces $region
    if {$region ne "covered"} {
      dict set area $region free [expr {[dict get $area $region free] + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
}

proc spread {box kind} {
  upvar #0 xs xs ys ys nx nx ny ny pieces pieces area area
  lassign $box x0 y0 x1 y1
  for {set i [expr {max([lsearch -sorted -integer -bisect $xs $x0], 0)}]} \
      {$i < $nx && [lindex $xs $i] < $x1} {incr i} {
    set width [expr {min($x1, [lindex $xs [expr {$i + 1}]]) - max($x0, [lindex $xs $i])}]
    if {$width <= 0} {
      continue
    }
    for {set j [expr {max([lsearch -sorted -integer -bisect $ys $y0], 0)}]} \
        {$j < $ny && [lindex $ys $j] < $y1} {incr j} {
      set height [expr {min($y1, [lindex $ys [expr {$j + 1}]]) - max($y0, [lindex $ys $j])}]
      if {$height > 0} {
        set region [lindex $pieces [expr {$i * $ny + $j}]]
        dict set area $region $kind [expr {[dict get $area $region $kind] + $width * $height}]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

# DENSITY_WINDOWS holds a name and a box in um for each window
set windows {}
foreach {name x0 y0 x1 y1} [setting DENSITY_WINDOWS ""] {
  if {![string is double -strict $y1]} {
    give_up "DENSITY_WINDOWS needs a name and four coordinates in um per window"
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set free [overlap $box $core]
  foreach cover $covers {
    set free [expr {$free - [overlap $box $cover]}]
  }
  dict set windows $name box $box
  dict set windows $name free $free
  foreach kind [lrange $kinds 1 end] {
    dict set windows $name $kind 0
  }
}

proc spread_windows {box kind} {
  upvar #0 windows windows
  dict for {name window} $windows {
    set part [overlap $box [dict get $window box]]
    if {$part > 0} {
      dict set windows $name $kind [expr {[dict get $window $kind] + $part}]
    }
  }
}

# -----------------------------------------------------------------------------
# Rows and cells
# -----------------------------------------------------------------------------

foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  spread $box rows
  spread_windows $box rows
}

# Filler and decap cells are spacers, and taps have a class of their own
set count [dict create cells 0 taps 0 fill 0]
set total [dict create cells 0 taps 0 fill 0]
set unplaced 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  switch -glob $type {
    BLOCK        { continue }
    CORE_SPACER  { set kind fill }
    CORE_WELLTAP -
    ENDCAP*      { set kind taps }
    default      { set kind cells }
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  dict incr count $kind
  dict set total $kind [expr {[dict get $total $kind] + ($x1 - $x0) * ($y1 - $y0)}]
  spread $box $kind
  spread_windows $box $kind
}
if {$unplaced > 0} {
  give_up "$unplaced cells of $database are not placed"
}
if {[dict get $count cells] == 0} {
  give_up "$database holds no placed standard cells"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc square_um {value} {
  upvar #0 dbu dbu
  format %.1f [expr {double($value) / $dbu / $dbu}]
}

proc table_line {label figures} {
  set free  [dict get $figures free]
  set cells [dict get $figures cells]
  set density [expr {$free > 0 ? [format %.1f%% [expr {100.0 * $cells / $free}]] : "-"}]
  puts [format "%-24s %10s %10s %10s %8s %10s %10s" $label [square_um $free] [square_um [dict get $figures rows]] \
    [square_um $cells] $density [square_um [dict get $figures taps]] [square_um [dict get $figures fill]]]
}

puts ""
puts [format "cells: %d standard cells %s um2, %d taps %s um2, %d filler and decap cells %s um2" \
  [dict get $count cells] [square_um [dict get $total cells]] [dict get $count taps] [square_um [dict get $total taps]] \
  [dict get $count fill] [square_um [dict get $total fill]]]

puts ""
puts "Density by region, $database"
puts "Free is the region's core area less macros and keep-out, density the standard cells' share of it"
puts [format "%-24s %10s %10s %10s %8s %10s %10s" Region "Free um2" "Rows um2" "Cells um2" Density "Taps um2" "Fill um2"]
set core_figures [dict create]
foreach {name label} $region_names {
  table_line $label [dict get $area $name]
  foreach kind $kinds {
    dict incr core_figures $kind [dict get $area $name $kind]
  }
}
table_line "macros and keep-out" [dict get $area covered]
foreach kind $kinds {
  dict incr core_figures $kind [dict get $area covered $kind]
}
table_line "core" $core_figures
set outside [expr {[dict get $total cells] - [dict get $core_figures cells]}]
if {$outside > 0} {
  puts "standard cells outside the core: [square_um $outside] um2"
}

if {[dict size $windows] > 0} {
  puts ""
  puts "Density by window"
  puts [format "%-24s %10s %10s %10s %8s %10s %10s" Window "Free um2" "Rows um2" "Cells um2" Density "Taps um2" "Fill um2"]
  dict for {name window} $windows {
    table_line $name $window
  }
  dict for {name window} $windows {
    puts "window $name: [box_um [dict get $window box]] um"
  }
}

puts ""
puts [format "density: core %.1f%%, %s um2 of standard cells on %s um2 free" \
  [expr {100.0 * [dict get $core_figures cells] / [dict get $core_figures free]}] \
  [square_um [dict get $core_figures cells]] [square_um [dict get $core_figures free]]]
