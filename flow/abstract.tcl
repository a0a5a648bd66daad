# =============================================================================
# abstract.tcl    LEF abstract with the monitor's keep-out open
# =============================================================================

# The layout tool's own abstract closes every occupied layer over the whole
# outline. Its pins and size are kept, and its obstructions are cut again
# from the database, which must have its die at the origin.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $out/ll_port.lef
set base  $::env(LL_LEF_OCCUPIED)

file mkdir [file dirname $base]
write_abstract_lef -bloat_occupied_layers $base

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The overlap of two boxes, empty where they share no area
proc clip {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region rx0 ry0 rx1 ry1
  set x0 [expr {max($x0, $rx0)}]
  set y0 [expr {max($y0, $ry0)}]
  set x1 [expr {min($x1, $rx1)}]
  set y1 [expr {min($y1, $ry1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  list $x0 $y0 $x1 $y1
}

proc contains {outer box} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $box x0 y0 x1 y1
  expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}

# Rectangles that cover a box less its holes, cut in columns at the holes'
# edges and joined along x where a column repeats its neighbour
proc subtract {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts {}
  set xs [list $x0 $x1]
  foreach hole $holes {
    set hole [clip $hole $box]
    if {$hole ne ""} {
      lappend cuts $hole
      lappend xs [lindex $hole 0] [lindex $hole 2]
    }
  }
  set xs [lsort -integer -unique $xs]

  set rects {}
  set open [dict create]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx0 <= $xa && $cx1 >= $xb} {
        lappend spans [list $cy0 $cy1]
      }
    }
    set free {}
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend free [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $y1} {
      lappend free [list $y $y1]
    }

    set next [dict create]
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $xa}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $xa [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

proc microns {value} {
  regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {} text
  return $text
}

# -----------------------------------------------------------------------------
# Keep-out and corridor
# -----------------------------------------------------------------------------

set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [corners [$blockage getBBox]]
  }
}
if {[llength $keepout] != 1} {
  error "abstract: [llength $keepout] hard placement blockages where the keep-out alone was expected"
}
set keepout [lindex $keepout 0]

# The keep-out's layers carry a routing blockage over exactly its box, and
# the corridor's layers one that starts at the die's west edge
set keepout_layers {}
set corridor [dict create]
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[corners $box] eq $keepout} {
    lappend keepout_layers $layer
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend corridor $layer [corners $box]
  }
}
set corridor_layers [lsort [dict keys $corridor]]
set band {}
dict for {layer boxes} $corridor {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$band eq "" || $x1 - $x0 > [lindex $band 2] - [lindex $band 0]} {
      set band $box
    }
  }
}
if {![llength $keepout_layers]} {
  error "abstract: no routing blockage of the layout covers exactly the keep-out"
}
if {$band eq ""} {
  error "abstract: the layout has no corridor, no routing blockage starts at the die's west edge"
}
set corridor $band

set top_keepout [lindex [lsort -integer [lmap layer $keepout_layers {
  [$tech findLayer $layer] getRoutingLevel
}]] end]
set strap_layer [[$tech findRoutingLayer [expr {$top_keepout + 1}]] getName]

# -----------------------------------------------------------------------------
# Supply ports over the keep-out
# -----------------------------------------------------------------------------

set ports [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set part [clip [corners $box] $keepout]
      if {$part ne ""} {
        dict lappend ports $net_name $part
      }
    }
  }
}
set pins [concat {*}[dict values $ports]]
if {![llength [dict get $ports VDD]] || ![llength [dict get $ports VSS]]} {
  error "abstract: no VDD or VSS strap on $strap_layer over the keep-out"
}

# -----------------------------------------------------------------------------
# Shapes of the block inside the openings
# -----------------------------------------------------------------------------

# Openings by layer. No cell stands in the keep-out, so the implants open
# with it.
set implants {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    lappend implants [$layer getName]
  }
}
set openings [dict create]
foreach layer [concat $keepout_layers $implants] {
  dict lappend openings $layer $keepout
}
foreach layer $corridor_layers {
  dict lappend openings $layer $corridor
}

# Whatever the block has in an opening stays obstructed, clipped to it
set inside [dict create]
proc keep_shape {layer box} {
  if {![dict exists $::openings $layer]} {
    return
  }
  foreach opening [dict get $::openings $layer] {
    set part [clip $box $opening]
    if {$part ne "" && !($layer eq $::strap_layer && [on_pin $part])} {
      dict lappend ::inside $layer $part
    }
  }
}
proc on_pin {box} {
  foreach pin $::pins {
    if {[contains $pin $box]} {
      return 1
    }
  }
  return 0
}

set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        keep_shape [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        keep_shape [[$box getTechLayer] getName] \
          [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          keep_shape [[$part getTechLayer] getName] [corners $part]
        }
      } else {
        keep_shape [[$box getTechLayer] getName] [corners $box]
      }
    }
  }
}

# A cell's layers are not known here, so its outline counts on all of them
foreach inst [$block getInsts] {
  set box [corners [$inst getBBox]]
  if {[clip $box $keepout] ne ""} {
    foreach layer [concat $keepout_layers $implants] {
      keep_shape $layer $box
    }
  }
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set file [open $base]
set lines [split [string trimright [read $file] \n] \n]
close $file
set start [lsearch -exact $lines "  OBS"]
set end   [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  error "abstract: no OBS section in $base"
}

# The tool's obstructions, which must be rectangles
set layers {}
set closed [dict create]
foreach line [lrange $lines $start+1 $end-1] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    lappend layers $layer
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    dict lappend closed $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  } else {
    error "abstract: unexpected line in the tool's OBS section: $line"
  }
}

set obstruction {"  OBS"}
set counts [dict create]
foreach layer $layers {
  set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  if {$layer eq $strap_layer} {
    lappend holes {*}$pins
  }
  set rects {}
  foreach box [dict get $closed $layer] {
    lappend rects {*}[subtract $box $holes]
  }
  if {[dict exists $inside $layer]} {
    lappend rects {*}[dict get $inside $layer]
  }
  set kept {}
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $rects]]] {
    set covered 0
    foreach other $rects {
      if {$other ne $box && [contains $other $box]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend kept $box
    }
  }
  lappend obstruction "    LAYER $layer ;"
  foreach box $kept {
    lappend obstruction "     RECT  [join [lmap value $box { microns $value }]] ;"
  }
  dict set counts $layer [llength $kept]
}
lappend obstruction "  END"

# Supply ports go in front of the end of their pin
set text [list [lindex $lines 0] "# obstructions and $strap_layer supply ports over the keep-out by flow/abstract.tcl"]
foreach line [concat [lrange $lines 1 $start-1] $obstruction [lrange $lines $end+1 end]] {
  if {[regexp {^  END (VDD|VSS)$} $line -> net_name]} {
    foreach box [lsort -index 0 -integer [dict get $ports $net_name]] {
      lappend text "    PORT" "      LAYER $strap_layer ;" "        RECT  [join [lmap value $box { microns $value }]] ;" "    END"
    }
  }
  lappend text $line
}
set file [open $lef w]
puts $file [join $text \n]
close $file

puts [format "abstract: keep-out (%s %s) to (%s %s) um open on %s and the implants" \
  {*}[lmap value $keepout { microns $value }] [join $keepout_layers ", "]]
puts [format "abstract: corridor (%s %s) to (%s %s) um open on %s" \
  {*}[lmap value $corridor { microns $value }] [join $corridor_layers ", "]]
puts "abstract: [llength [dict get $ports VDD]] VDD and [llength [dict get $ports VSS]] VSS ports on $strap_layer"
dict for {layer count} $counts {
  puts "abstract: $layer $count rectangles"
}
