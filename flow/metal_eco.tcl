# =============================================================================
# metal_eco.tcl    Functional ECO wired onto spare cells
# =============================================================================

# The plan LL_ECO_PLAN comes from scripts/eco_map.py. Each new gate and
# register is bound to the nearest free spare of its kind within
# LL_ECO_REACH um, the plan's nets are wired, and only the nets whose pins
# changed are routed again. With LL_ECO_KIND=base, cells that no spare can
# serve are added in free space instead; every existing cell keeps its place.

set kind    $::env(LL_ECO_KIND)
set reach   $::env(LL_ECO_REACH)
set outputs $::env(LL_ECO_OUT)

foreach lef $::env(LL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach file $::env(LL_SLOW_LIBS) {
  read_liberty -corner slow $file
}
foreach file $::env(LL_FAST_LIBS) {
  read_liberty -corner fast $file
}
read_db $::env(LL_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set gates {}
set flops {}
set sinks {}
set ports {}
set file [open $::env(LL_ECO_PLAN)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # Words as written: a list read would take the escapes out of names such
  # as u_apb.link_snap\[54\], and a register renamed so would no longer
  # match its neighbours in the netlist and the parasitics
  set line [regexp -all -inline {\S+} $line]
  switch [lindex $line 0] {
    gate {
      set pins {}
      foreach word [lrange $line 3 end] {
        regexp {^([^=]+)=(.*)$} $word unused pin reference
        lappend pins $pin $reference
      }
      lappend gates [list [lindex $line 1] [lindex $line 2] $pins]
    }
    flop { lappend flops [lrange $line 1 3] }
    sink { lappend sinks [lrange $line 1 3] }
    port { lappend ports [lrange $line 1 2] }
  }
}
close $file
puts "eco: plan of [llength $gates] gates, [llength $flops] registers, [llength $sinks] moved pins, [llength $ports] ports"

# -----------------------------------------------------------------------------
# Snapshot of the placement and of the wires
# -----------------------------------------------------------------------------

# Fill is compared apart, by place, since the base-layer case places it anew
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set placed [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Wire length by routing layer, in um
proc wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  return $lengths
}

# -----------------------------------------------------------------------------
# Spares, found by name
# -----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A spare is free while its output drives nothing but scan inputs: the
# spare registers sit on the scan chains, which a used one keeps
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
        return 0
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
  }
  return 1
}

# The clock root of a pin: the first net up the tree that no buffer or
# inverter drives, and whether the way up inverts
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      break
    }
    if {[string match "*INV*" [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set next NULL
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal]} {
        set next [$other getNet]
      }
    }
    set net $next
  }
  list [expr {$net eq "NULL" ? "none" : [$net getName]}] $inverted
}

set spares [dict create]
set groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_x\d+y\d+_([a-z0-9]+)(_\d+)?$} [$inst getName] unused group spare_kind]} {
    continue
  }
  if {$spare_kind eq "tie"} {
    continue
  }
  incr total
  dict set groups [$inst getName] $group
  if {[free_spare $inst]} {
    dict lappend spares $spare_kind $inst
  }
}
set free 0
dict for {spare_kind list} $spares {
  incr free [llength $list]
}
puts "eco: spares $total, free $free in [llength [lsort -unique [dict values $groups]]] groups"

set used    [dict create]
set missing {}

# The nearest free spare of a kind to a point, within the reach
proc take_spare {spare_kind x y {root ""}} {
  global spares reach
  set best ""
  set best_distance 1e9
  if {![dict exists $spares $spare_kind]} {
    return [list "" 1e9]
  }
  foreach inst [dict get $spares $spare_kind] {
    if {$root ne "" && [clock_root [$inst findITerm CLK]] ne $root} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    return [list "" $best_distance]
  }
  dict set spares $spare_kind [lsearch -all -inline -not -exact [dict get $spares $spare_kind] $best]
  list $best $best_distance
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc inst_of_pin {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name in the released layout"
  }
  return $iterm
}

# -----------------------------------------------------------------------------
# Binding: registers first, then gates from the sinks back
# -----------------------------------------------------------------------------

set sink_points {}
foreach sink $sinks {
  lassign $sink inst_name pin reference
  lappend sink_points [centre [[inst_of_pin $inst_name/$pin] getInst]]
}
foreach port $ports {
  set box [[$block findBTerm [lindex $port 0]] getBBox]
  lappend sink_points [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set bound [dict create]
set base_cells {}
# A register behind a clock gate takes a spare on the gate's own clock and
# joins the gate's tree, as the released registers beside it did
set gated [dict create]
proc gate_of {root} {
  set net [$::block findNet [lindex $root 0]]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return ""
  }
  if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  $driver getInst
}

foreach flop $flops {
  lassign $flop name reference d_reference
  set reference_pin [inst_of_pin $reference/CLK]
  set root [clock_root $reference_pin]
  set gate [gate_of $root]
  if {$gate ne ""} {
    dict set gated $name [$reference_pin getNet]
    set root [clock_root [$gate findITerm CLK]]
    puts "eco: register $name behind [$gate getName], on a spare of clock [lindex $root 0]"
  }
  set point [expr {[llength $sink_points] ? [mean $sink_points] : [centre [$reference_pin getInst]]}]
  lassign [take_spare sdfh {*}$point $root] inst distance
  if {$inst eq ""} {
    lappend missing "register $name: no free sdfh spare on clock [lindex $root 0] within $reach um of ([format %.1f [lindex $point 0]], [format %.1f [lindex $point 1]]) (nearest [format %.1f $distance] um)"
    lappend base_cells [list $name SDFHx1_ASAP7_75t_R $point $reference]
    continue
  }
  dict set bound flop:$name $inst
  dict set used [$inst getName] [list sdfh $distance $name]
}

# Where each reference of the plan is read
proc load_points {reference} {
  global sinks ports gates flops bound block
  set points {}
  foreach sink $sinks {
    if {[lindex $sink 2] eq $reference} {
      lappend points [centre [[inst_of_pin [lindex $sink 0]/[lindex $sink 1]] getInst]]
    }
  }
  foreach port $ports {
    if {[lindex $port 1] eq $reference} {
      set box [[$block findBTerm [lindex $port 0]] getBBox]
      lappend points [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                           [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
    }
  }
  foreach gate $gates {
    lassign $gate id gate_kind pins
    if {![dict exists $bound gate:$id]} {
      continue
    }
    foreach {pin input} $pins {
      if {$input eq $reference} {
        lappend points [centre [dict get $bound gate:$id]]
      }
    }
  }
  foreach flop $flops {
    if {[lindex $flop 2] eq $reference && [dict exists $bound flop:[lindex $flop 0]]} {
      lappend points [centre [dict get $bound flop:[lindex $flop 0]]]
    }
  }
  return $points
}

set master_of {
  inv INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 nand3 NAND3x1 nor3 NOR3x1
  aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor2 XOR2x1 or4 OR4x1 tiehi TIEHIx1 tielo TIELOx1
}
foreach gate [lreverse $gates] {
  lassign $gate id gate_kind pins
  set output [lindex $pins 1]
  set points [load_points $output]
  if {![llength $points]} {
    set points $sink_points
  }
  set point [mean $points]
  lassign [take_spare $gate_kind {*}$point] inst distance
  if {$inst eq ""} {
    lappend missing "gate $id: no free $gate_kind spare within $reach um of ([format %.1f [lindex $point 0]], [format %.1f [lindex $point 1]]) (nearest [expr {$distance < 1e9 ? [format %.1f $distance] : "none"}])"
    lappend base_cells [list $id [dict get $master_of $gate_kind]_ASAP7_75t_R $point ""]
    continue
  }
  dict set bound gate:$id $inst
  dict set used [$inst getName] [list $gate_kind $distance $id]
}

foreach line $missing {
  puts "eco: missing $line"
}
if {[llength $missing] && $kind eq "metal"} {
  puts "eco: FAIL the spares cannot make this change as a metal-only ECO ([llength $missing] cells lack a spare);\
        run it with ECO_KIND=base to add them in free space"
  exit 1
}

# -----------------------------------------------------------------------------
# Base-layer cells, where the spares fall short
# -----------------------------------------------------------------------------

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set ::env($name) $::env(LL_$name)
}
source $::env(LL_PLATFORM)/fastroute.tcl

set fill_before {}
set added 0
if {[llength $base_cells]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill_before [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  remove_fillers
}
global_route -start_incremental

set tie_low ""
set new_cells [dict create]
foreach cell $base_cells {
  lassign $cell id master point reference
  set name [expr {$reference ne "" ? $id : "eco_cell_$id"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  dict set new_cells $name 1
  incr added
  if {$reference ne ""} {
    dict set bound flop:$id $inst
    [$inst findITerm CLK] connect [[inst_of_pin $reference/CLK] getNet]
    if {$tie_low eq ""} {
      set tie_low [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] eco_cell_tie]
      $tie_low setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
      $tie_low setPlacementStatus PLACED
      dict set new_cells eco_cell_tie 1
      [$tie_low findITerm L] connect [odb::dbNet_create $block eco_net_tie]
      incr added
    }
    foreach pin {SE SI} {
      [$inst findITerm $pin] connect [$block findNet eco_net_tie]
    }
  } else {
    dict set bound gate:$id $inst
  }
  puts "eco: added $master as $name"
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc plan_net {reference} {
  global block bound
  switch -glob $reference {
    old:* {
      set net [$block findNet [string range $reference 4 end]]
      if {$net eq "NULL"} {
        error "eco: no net [string range $reference 4 end] in the released layout"
      }
    }
    new:* {
      set net [$block findNet [string range $reference 4 end]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string range $reference 4 end]]
      }
    }
    flop:* {
      set iterm [[dict get $bound $reference] findITerm QN]
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        set net [odb::dbNet_create $block eco_net_[regsub -all {[^A-Za-z0-9_]} [string range $reference 5 end] _]]
        rewire $iterm $net
      }
    }
    default {
      error "eco: no net for $reference"
    }
  }
  return $net
}

# A pin leaves its net, the tie net of a spare among them, for the plan's.
# Spares and their tie nets are dont_touch, which holds again afterwards.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      lappend held $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

set untied 0
foreach gate $gates {
  lassign $gate id gate_kind pins
  set inst [dict get $bound gate:$id]
  foreach {pin reference} $pins {
    if {[string match tie:* $reference]} {
      error "eco: gate $id reads a constant, which the mapping must not leave"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr untied
    }
    rewire $iterm [plan_net $reference]
  }
}
foreach flop $flops {
  lassign $flop name reference d_reference
  set inst [dict get $bound flop:$name]
  if {[[$inst findITerm D] getNet] ne "NULL"} {
    incr untied
  }
  rewire [$inst findITerm D] [plan_net $d_reference]
  touch [[$inst findITerm QN] getNet]
  if {[dict exists $gated $name]} {
    rewire [$inst findITerm CLK] [dict get $gated $name]
  }
}
foreach sink $sinks {
  lassign $sink inst_name pin reference
  rewire [inst_of_pin $inst_name/$pin] [plan_net $reference]
}
foreach port $ports {
  lassign $port name reference
  set bterm [$block findBTerm $name]
  touch [$bterm getNet]
  $bterm disconnect
  $bterm connect [plan_net $reference]
  touch [$bterm getNet]
}

# -----------------------------------------------------------------------------
# Fan-out of the new nets
# -----------------------------------------------------------------------------

# A new net that reaches many moved pins is split by halves of its loads
# until each part has at most LL_ECO_FANOUT loads, and every part gets a
# spare buffer at its centre. A x1 spare alone drove 33 pins at 420 ps slew.
set fanout_limit $::env(LL_ECO_FANOUT)

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [centre [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_loads [lrange $sorted $half end] $limit]
}

set buffered 0
foreach net [$block getNets] {
  if {![string match eco_net_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set part 0
  foreach group [split_loads $loads $fanout_limit] {
    set points {}
    foreach iterm $group {
      lappend points [centre [$iterm getInst]]
    }
    set point [mean $points]
    lassign [take_spare buf {*}$point] inst distance
    if {$inst eq ""} {
      lappend missing "buffer for [llength $group] loads of [$net getName]: no free buf spare within $reach um"
      continue
    }
    set branch [odb::dbNet_create $block [$net getName]_branch$part]
    incr part
    foreach iterm $group {
      rewire $iterm $branch
    }
    rewire [$inst findITerm A] $net
    rewire [$inst findITerm Y] $branch
    dict set used [$inst getName] [list buf $distance "[$net getName] fan-out"]
    incr buffered
  }
}
puts "eco: fan-out buffers $buffered at most $fanout_limit loads a net"
foreach line $missing {
  puts "eco: missing $line"
}
if {[llength $missing] && $kind eq "metal"} {
  puts "eco: FAIL the spares cannot buffer the new nets"
  exit 1
}

# Used spare registers take the names of the new registers, so that the
# netlist pairs with the patched one; gates keep their spare names
foreach flop $flops {
  lassign $flop name
  set inst [dict get $bound flop:$name]
  if {[string match spare_g* [$inst getName]]} {
    set spare_name [$inst getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst rename $name
    $inst setDoNotTouch $held
    puts "eco: $spare_name renamed $name"
  }
}

# -----------------------------------------------------------------------------
# Placement of added cells alone
# -----------------------------------------------------------------------------

if {$added} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(LL_FILL_CELLS)
  check_placement
  set fill_after {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill_after [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  set kept 0
  set previous [dict create]
  foreach fill $fill_before {
    dict set previous $fill 1
  }
  foreach fill $fill_after {
    if {[dict exists $previous $fill]} {
      incr kept
    }
  }
  puts "eco: fill kept in place $kept of [llength $fill_before], [expr {[llength $fill_after] - $kept}] fill cells placed anew"
}

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

set wire_before [dict create]
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict for {layer length} [wire_by_layer $net] {
    dict incr wire_before $layer $length
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $outputs.drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

set wire_after [dict create]
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict for {layer length} [wire_by_layer $net] {
      dict incr wire_after $layer $length
    }
  }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set by_kind [dict create]
set by_group [dict create]
dict for {name use} $used {
  dict incr by_kind [lindex $use 0]
  dict incr by_group g[dict get $groups $name]
}
puts "eco: kind $kind, reach $reach um"
puts "eco: spares used [dict size $used] by kind: [join [lmap {key value} [lsort -stride 2 $by_kind] {string cat $key " " $value}] {, }]"
puts "eco: spares used by group: [join [lmap {key value} [lsort -stride 2 $by_group] {string cat $key " " $value}] {, }]"
dict for {name use} [lsort -stride 2 $used] {
  lassign $use spare_kind distance role
  puts [format "eco: spare %-40s %-6s %6.1f um  %s" $name $spare_kind $distance $role]
}
puts "eco: untied spare inputs $untied"
puts "eco: nets rerouted [dict size $touched]"
foreach layer [lsort -unique [concat [dict keys $wire_before] [dict keys $wire_after]]] {
  set before [expr {[dict exists $wire_before $layer] ? [dict get $wire_before $layer] : 0}]
  set after  [expr {[dict exists $wire_after $layer] ? [dict get $wire_after $layer] : 0}]
  puts [format "eco: wire %-4s before %9.2f um  after %9.2f um  added %+9.2f um" $layer \
        [expr {$before / double($dbu)}] [expr {$after / double($dbu)}] [expr {($after - $before) / double($dbu)}]]
}

set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set id [$inst getId]
  if {![dict exists $placed $id]} {
    continue
  }
  incr kept
  lassign [dict get $placed $id] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $placed] - $kept}]
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized"
if {$kind eq "metal" && $added + $removed + $moved + $resized > 0} {
  puts "eco: FAIL a metal-only ECO changed the base layers"
  exit 1
}

set markers 0
if {[file exists $outputs.drc.rpt]} {
  set report [open $outputs.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: antenna violations [check_antennas -report_file $outputs.antenna.rpt]"
puts "eco: routing violations $markers"

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LL_ECO_SDC)
write_db $outputs.odb
extract_parasitics -ext_model_file $::env(LL_PLATFORM)/rcx_patterns.rules
write_spef $outputs.spef

# The DEF goes without the routing obstructions, as the flow's does
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $outputs.def

# The netlist leaves out fillers, decaps, taps and diodes, as the flow's does
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $outputs.v
