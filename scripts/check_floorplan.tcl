# =============================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# =============================================================================

# Reads CHECK_DB (or CHECK_DEF with CHECK_LEFS), the flow's settings in
# CHECK_CONFIG and, for the scan domains, CHECK_LIBS and CHECK_SDC. Prints
# one line per check and ends with the counts; exits 1 on any failure.

set passed 0
set failed 0

proc result {ok name detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  upvar #0 dbu dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Layer names and boxes of a net's routed wire, vias under both their layers
proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lappend shapes [list [[$via getBottomLayer] getName] $box] [list [[$via getTopLayer] getName] $box]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] $box]
    }
  }
  return $shapes
}

# -----------------------------------------------------------------------------
# Design and settings
# -----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_def $::env(CHECK_DEF)
}

set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [box_of [$block getDieArea]]
set core  [box_of [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set ratio [expr {double($height) / $width}]
result [expr {abs($ratio - 1.4) < 0.01}] outline "die [um $width] x [um $height] um, [format %.3f $ratio]:1"

set cell_area 0.0
set macro_area 0.0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_SPACER - CORE_ANTENNACELL { }
    default { set cell_area [expr {$cell_area + $area}] }
  }
  if {[string match {DFF[HL]QN*} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The target is the starting utilization, after the scan swap and before the
# tree; a later layout only reports its own
if {$::env(CHECK_UTILIZATION) eq ""} {
  puts [format "note utilization: %.1f%% of the core after the tree and repair (cells and taps %.1f um2, macros %.1f um2)" \
    $utilization $cell_area $macro_area]
} else {
  set target [expr {100.0 * $::env(CHECK_UTILIZATION)}]
  result [expr {abs($utilization - $target) <= 2.0}] utilization \
    [format "%.1f%% of the core (target %.0f%%, cells and taps %.1f um2, macros %.1f um2)" \
     $utilization $target $cell_area $macro_area]
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

set keepouts [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [continue] : [box_of [$blockage getBBox]]}
}]
set size [expr {round([dict get $settings LL_KEEPOUT_SIZE] * $dbu)}]
if {[llength $keepouts] != 1} {
  result 0 keepout "[llength $keepouts] hard placement blockages, one wanted"
  set keepout {0 0 0 0}
} else {
  set keepout [lindex $keepouts 0]
  lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1
  set site [[lindex [$block getRows] 0] getSite]
  set want_x [expr {0.25 * $width}]
  set want_y [expr {0.5 * $height - $size / 2}]
  set on_grid [expr {($ko_x0 - $core_x0) % [$site getWidth] == 0 && ($ko_y0 - $core_y0) % [$site getHeight] == 0}]
  set near [expr {abs($ko_x0 - $want_x) <= [$site getWidth] && abs($ko_y0 - $want_y) <= [$site getHeight]}]
  set sized [expr {$ko_x1 - $ko_x0 == $size && $ko_y1 - $ko_y0 == $size}]
  result [expr {$on_grid && $near && $sized}] keepout \
    "([um $ko_x0] [um $ko_y0]) to ([um $ko_x1] [um $ko_y1]), wanted south-west corner near ([um $want_x] [um $want_y]) on the site grid"
}

# Routing obstruction over the whole keep-out on M1 to M4
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      lassign [box_of $box] x0 y0 x1 y1
      lassign $keepout k0 l0 k1 l1
      if {$x0 <= $k0 && $y0 <= $l0 && $x1 >= $k1 && $y1 >= $l1} {
        set covered 1
      }
    }
  }
  result $covered keepout_obstruction_$layer "routing obstruction over the keep-out"
}

# No cell in it, nor on its south or north edge, where the cell's rail pins
# would reach in
lassign $keepout k0 l0 k1 l1
set touch [list $k0 [expr {$l0 - 1}] $k1 [expr {$l1 + 1}]]
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $touch]} {
    lappend inside [$inst getName]
  }
}
result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] cells inside [lrange $inside 0 4]"

# No supply shape, pin or signal wire on M1 to M4 in it
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4} && [overlaps [box_of $box] $keepout]} {
        lappend shapes "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer box
      if {$layer in {M1 M2 M3 M4} && [overlaps $box $keepout]} {
        lappend shapes "[$net getName] $layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {M1 M2 M3 M4} && [overlaps [box_of $box] $keepout]} {
        lappend shapes "pin [$bterm getName]"
      }
    }
  }
}
result [expr {[llength $shapes] == 0}] keepout_shapes "[llength $shapes] shapes on M1 to M4 inside [lrange $shapes 0 4]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Interface, edge and, for the two lanes, the half of the edge
set sides {
  phy_rx_*      west  north
  phy_tx_*      west  south
  phy_hi        west  any
  phy_lo        west  any
  phy_link_up   west  any
  phy_rate_sel  west  any
  fab_rx_*      east  north
  fab_tx_*      east  south
  core_clk      east  any
  apb_*         north any
  scan_clk      east  any
  scan_*        south any
  rst_*         south any
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want {}
  foreach {pattern edge half} $sides {
    if {[string match $pattern $name]} {
      set want [list $edge $half]
      break
    }
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {$want eq {} || !$found} {
    lappend misplaced "$name (no side)"
    continue
  }
  lassign $want edge half
  set on_edge [dict get {west 0 east 0 north 0 south 0} $edge]
  switch $edge {
    west  { set on_edge [expr {$x <= $die_x0 + $dbu}] }
    east  { set on_edge [expr {$x >= $die_x1 - $dbu}] }
    north { set on_edge [expr {$y >= $die_y1 - $dbu}] }
    south { set on_edge [expr {$y <= $die_y0 + $dbu}] }
  }
  set in_half [expr {$half eq "any" || ($half eq "north") == ($y >= ($die_y0 + $die_y1) / 2)}]
  if {!$on_edge || !$in_half} {
    lappend misplaced "$name ([um $x] [um $y])"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] ports off their side [lrange $misplaced 0 4]"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set channel [expr {round([dict get $settings LL_MACRO_CHANNEL] * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box  [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1

  # Group: receive north of the keep-out on the north core edge, transmit
  # south of it on the south core edge, both within one M4 track of it, and
  # west edges in the keep-out's columns
  set track [expr {round(0.048 * $dbu)}]
  set high  [expr {$y1 - $y0}]
  if {[string match u_rxb* $name]} {
    set placed [expr {$y0 >= [lindex $keepout 3] && $y1 <= $core_y1 && ($core_y1 - $y1) % $high < $track && $core_y1 - $y1 < 2 * $high}]
  } elseif {[string match u_txq* $name]} {
    set placed [expr {$y1 <= [lindex $keepout 1] && $y0 >= $core_y0 && ($y0 - $core_y0) % $high < $track && $y0 - $core_y0 < 2 * $high}]
  } else {
    set placed 0
  }
  set pitch  [expr {round(0.048 * $dbu)}]
  set column [expr {abs($x0 - [lindex $keepout 0]) < $pitch || abs($x0 - [lindex $keepout 0] - ($x1 - $x0)) < 2 * $pitch}]
  result [expr {$placed && $column && [$inst isFixed]}] macro_place "$name at ([um $x0] [um $y0]) [$inst getOrient]"

  # The LEF puts every pin on the west edge: R0 and MX face west, MY and
  # R180 face east. The strip in front of that edge must hold no macro and
  # lie inside the core.
  switch [$inst getOrient] {
    R0 - MX   { set facing west; set strip [list [expr {$x0 - $channel}] $y0 $x0 $y1] }
    MY - R180 { set facing east; set strip [list $x1 $y0 [expr {$x1 + $channel}] $y1] }
    default   { set facing none; set strip $box }
  }
  set clear [expr {$facing ne "none" && [lindex $strip 0] >= $core_x0 && [lindex $strip 2] <= $core_x1}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_of [$other getBBox]] $strip]} {
      set clear 0
    }
  }
  result $clear macro_pins "$name pins face $facing, [expr {$clear ? {open} : {blocked}}] for [um $channel] um"
}

# A grade that drops into a released floorplan keeps every macro at its
# place and orientation there (CHECK_MACROS_FROM, that layout's DEF)
if {[info exists ::env(CHECK_MACROS_FROM)] && $::env(CHECK_MACROS_FROM) ne ""} {
  set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
  set released [dict create]
  set def_units 1000
  set def [open $::env(CHECK_MACROS_FROM)]
  foreach line [split [read $def] \n] {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]
        && $master in [lmap inst $macros {[$inst getMaster] getName}]} {
      dict set released [string map {\\ {}} $name] [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] [dict get $orients $orient]]
    }
  }
  close $def
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    set here [format "(%.3f %.3f) %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    if {![dict exists $released $name]} {
      result 0 macro_released "$name at $here is not in $::env(CHECK_MACROS_FROM)"
      continue
    }
    lassign [dict get $released $name] released_x released_y released_orient
    set there [format "(%.3f %.3f) %s" $released_x $released_y $released_orient]
    result [expr {$here eq $there}] macro_released "$name at $here, released at $there"
  }
  result [expr {[dict size $released] == [llength $macros]}] macro_count "[llength $macros] macros, [dict size $released] released"
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set nonscan [dict get $settings LL_NONSCAN_FLOPS]
set unswapped [lmap name $plain_flops {
  set keep 0
  foreach pattern $nonscan { if {[string match $pattern $name]} { set keep 1 } }
  expr {$keep ? [continue] : $name}
}]
result [expr {[llength $unswapped] == 0}] scan_swap "[llength $unswapped] plain flops outside [list $nonscan] [lrange $unswapped 0 4]"

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
set domain_of [dict create]
foreach {domain clocks} {core core_clk link {phy_hi phy_lo} apb apb_clk} {
  foreach cell [all_registers -cells -clock [get_clocks $clocks]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      dict set domain_of [$inst getName] $domain
    }
  }
}

# The next stage of a chain: the SI pins and scan_out ports that a net
# reaches, through the buffers and inverters that repair may have added
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains [dict get $settings LL_SCAN_CHAINS]
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port  [$block findBTerm "scan_in\[$chain\]"]
  set net   [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set ends  "nothing"
  while {$net ne "NULL" && [llength $flops] <= [llength [$block getInsts]]} {
    set loads [chain_loads $net]
    set net   "NULL"
    if {[llength $loads] != 1} {
      set ends "[llength $loads] loads"
    } elseif {[lindex $loads 0 0] eq "port"} {
      set ends [lindex $loads 0 1]
    } else {
      set inst [lindex $loads 0 1]
      lappend flops [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
  }
  set domains [lsort -unique [lmap flop $flops { expr {[dict exists $domain_of $flop] ? [dict get $domain_of $flop] : "none"} }]]
  set last [lindex $flops end]
  set ok [expr {[llength $flops] > 0 && [llength $domains] == 1 && $domains ne "none"
                && $ends eq "scan_out\[$chain\]" && ![string match *sync_stage1* $last]}]
  result $ok scan_chain_$chain "[llength $flops] flops in [join $domains {, }], ends on $last into $ends"
  incr stitched [llength $flops]
}
# After a functional ECO, CHECK_SPARES_USED lists each spare that it used as
# "SPARE NAME", NAME being the register that a spare flop became. A used
# spare is counted in its group, and its inputs and clock are the ECO's.
set used [dict create]
set renamed [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set handle [open $::env(CHECK_SPARES_USED)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      lassign $line spare current
      dict set used $spare $current
      if {$current ne $spare} {
        dict set renamed [string map {\\ {}} $current] $spare
      }
    }
  }
  close $handle
}

# Spare flops stay off the chains, with their scan pins tied (see below)
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]] || [dict exists $renamed [string map {\\ {}} [$inst getName]]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
result [expr {$stitched == $scan_flops}] scan_coverage \
  "$stitched of $scan_flops scan flops on a chain, $spare_flops spare flops off the chains"

# The port and every buffer of the scan_en tree drive 64 pins at most
set scan_en [[$block findBTerm scan_en] getNet]
set widest 0
set queue [list $scan_en]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
result [expr {$widest <= 64}] scan_en_tree "the widest net of the scan_en tree drives $widest pins"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups by name, spare_gNN_xXXXyYYY_KIND_I, each with its tie as _tie
set flavour [dict get $settings LL_SPARE_FLAVOUR]
set reach   [expr {round([dict get $settings LL_SPARE_REACH] * $dbu)}]
set wanted  [dict create]
foreach {cell count} [dict get $settings LL_SPARE_MIX] {
  dict set wanted [string tolower [regsub {x[0-9p]+$} $cell {}]] [list $cell$flavour $count]
}
set tie_master [dict get $settings LL_SPARE_TIE]$flavour

set groups [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed [string map {\\ {}} $name]]} {
    set name [dict get $renamed [string map {\\ {}} $name]]
  } elseif {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^spare_g(\d\d)_x(\d{3})y(\d{3})_(?:(tie)|([a-z0-9]+)_(\d+))$} $name -> group x y tie kind index]} {
    dict lappend groups $group [list $inst [expr {[scan $x %d] * $dbu}] [expr {[scan $y %d] * $dbu}] [expr {$tie ne "" ? "tie" : $kind}] $index $name]
  } else {
    lappend misnamed $name
  }
}
result [expr {[dict size $groups] == [dict get $settings LL_SPARE_GROUPS] && [llength $misnamed] == 0}] spare_groups \
  "[dict size $groups] groups of [dict get $settings LL_SPARE_GROUPS], [llength $misnamed] other spare names [lrange $misnamed 0 4]"

# Each group: the mix at its own sizes, the tie driving every input but the
# flops' clock, every cell near the centre, flops clocked without a clock
# gate
proc clock_gated {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set mix_faults   {}
set tie_faults   {}
set place_faults {}
set flop_faults  {}
set spare_total  0
dict for {group members} $groups {
  set counts [dict create]
  set tie_net NULL
  foreach member $members {
    lassign $member inst x y kind index
    if {$kind eq "tie"} {
      if {[[$inst getMaster] getName] ne $tie_master} {
        lappend mix_faults "[$inst getName] is [[$inst getMaster] getName]"
      }
      set tie_net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]] getNet]
    }
  }
  foreach member $members {
    lassign $member inst x y kind index name
    lassign [$inst getLocation] cell_x cell_y
    if {abs($cell_x - $x) > $reach || abs($cell_y - $y) > $reach} {
      lappend place_faults "$name at ([um $cell_x] [um $cell_y])"
    }
    if {$kind eq "tie"} {
      continue
    }
    incr spare_total
    dict incr counts $kind
    if {![dict exists $wanted $kind]} {
      lappend mix_faults "$name of no listed kind"
      continue
    }
    lassign [dict get $wanted $kind] master count
    if {[[$inst getMaster] getName] ne $master || $index < 1 || $index > $count} {
      lappend mix_faults "$name is [[$inst getMaster] getName]"
    }
    if {[dict exists $used $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin eq "CLK"} {
        continue
      }
      if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
        lappend tie_faults "$name/$pin"
      }
    }
    if {$kind eq "sdfh"} {
      set clock [[$inst findITerm CLK] getNet]
      if {![dict exists $domain_of $name] || [clock_gated $clock]} {
        lappend flop_faults "$name on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}]"
      }
    }
  }
  dict for {kind entry} $wanted {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != [lindex $entry 1]} {
      lappend mix_faults "group $group has $found $kind of [lindex $entry 1]"
    }
  }
  if {$tie_net eq "NULL"} {
    lappend tie_faults "group $group has no tie"
  } else {
    foreach iterm [$tie_net getITerms] {
      set reached [string map {\\ {}} [[$iterm getInst] getName]]
      if {[dict exists $renamed $reached]} {
        set reached [dict get $renamed $reached]
      }
      if {[$iterm isInputSignal] && ![string match "spare_g${group}_*" $reached]} {
        lappend tie_faults "[$tie_net getName] reaches [[$iterm getInst] getName]"
      }
    }
  }
}
result [expr {[llength $mix_faults] == 0}] spare_mix \
  "$spare_total spares, [dict size $used] used by an ECO, [llength $mix_faults] faults [lrange $mix_faults 0 4]"
result [expr {[llength $tie_faults] == 0}] spare_ties "[llength $tie_faults] inputs off their group's tie [lrange $tie_faults 0 4]"
result [expr {[llength $place_faults] == 0}] spare_places \
  "[llength $place_faults] cells over [um $reach] um from their centre [lrange $place_faults 0 4]"
result [expr {[llength $flop_faults] == 0}] spare_flops \
  "[llength $flop_faults] spare flops unclocked or behind a clock gate [lrange $flop_faults 0 4]"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set routing_ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7" && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}]
result $routing_ok routing_layers "signals from [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

set misused {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] in {M8 M9}} {
        lappend misused "[$net getName] on [lindex $shape 0]"
      }
    }
  }
  if {!$supply && [llength [$net getSWires]] > 0} {
    lappend misused "[$net getName] has special wires"
  }
}
set top_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set top_supply [[$box getTechLayer] getName] 1
      }
    }
  }
}
set power_layers [expr {[dict exists $top_supply M8] && [dict exists $top_supply M9]}]
result [expr {[llength $misused] == 0 && $power_layers}] power_layers \
  "M8 and M9 [expr {$power_layers ? {carry} : {lack}}] supply straps; [llength $misused] signal shapes above M7 [lrange $misused 0 4]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
