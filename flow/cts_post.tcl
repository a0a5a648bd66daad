# =============================================================================
# cts_post.tcl    Macro clocks, chain order, shift balance, repair
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Each pin becomes one more sink at the depth of the registers: a buffer like
# the nearest leaf buffer of its domain's tree, placed just outside the pin
# edge and fed by that leaf buffer's own driver net. Leaves are found from
# the old root net through the tree's buffers, before any macro buffer goes
# in. Leaves that drive only clock gates sit a gate and its branch ahead of
# the registers, so only leaves with registers of their own count.
proc is_tree_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc leaf_buffers {block root} {
  set leaves {}
  set queue  [list [$block findNet $root]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[is_tree_buffer $load_inst]} {
        lappend queue [[$load_inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$load_inst getMaster] getName]]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && $driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set leaves [dict create]
foreach root [concat [lmap entry $::ll_macro_clocks {lindex $entry 2}] [lmap entry $::ll_spare_clocks {lindex $entry 1}]] {
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_buffers $block $root]
  }
}

proc nearest_leaf {leaves x y} {
  set best {}
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  lindex $best 1
}

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

# Each spare flop joins the registers of the nearest leaf buffer of its
# domain, one sink more on that leaf
foreach entry $::ll_spare_clocks {
  lassign $entry inst_name root
  set iterm [[$block findInst $inst_name] findITerm CLK]
  set box   [[$block findInst $inst_name] getBBox]
  set leaf  [nearest_leaf [dict get $leaves $root] [$box xCenter] [$box yCenter]]
  $iterm connect [[$leaf findITerm Y] getNet]
}
puts "clock tree: [llength $::ll_spare_clocks] spare flops on leaves of their trees"

# Macro pins, each through a buffer or its clock gate
set raise [expr {[info exists ::env(LL_MACRO_CLOCK_RAISE)] ? $::env(LL_MACRO_CLOCK_RAISE) : {}}]
set macro_count 0
foreach entry $::ll_macro_clocks {
  lassign $entry inst_name pin_name root gate_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set leaf [nearest_leaf [dict get $leaves $root] $pin_x $pin_y]
  set net  [[$leaf findITerm A] getNet]

  # A pin in LL_MACRO_CLOCK_RAISE hangs one level above its leaf, where the
  # deeper tree of a faster grade puts it past the insertion limit in shift
  foreach pattern $raise {
    set driver [$net getFirstOutput]
    if {[string match $pattern $inst_name/$pin_name] && $driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      break
    }
  }

  # Outside the macro's pin edge, level with the pin. The pin loads 25 fF,
  # so its buffer is the tree's strongest.
  set box [$inst getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {double([$box xMin]) / $dbu - 1.0}]
  } else {
    set x [expr {double([$box xMax]) / $dbu + 1.0}]
  }
  set y [expr {double($pin_y) / $dbu}]

  # A pin's own clock gate goes there in place of the buffer
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    if {[info exists ::env(LL_MACRO_GATE_CELL)] && $::env(LL_MACRO_GATE_CELL) ne ""} {
      $gate swapMaster [[ord::get_db] findMaster $::env(LL_MACRO_GATE_CELL)]
    }
    [$gate findITerm CLK] connect $net
    $gate setLocation [expr {round($x * $dbu) - ($x < double([$box xMin]) / $dbu ? [[$gate getMaster] getWidth] : 0)}] \
      [expr {round($y * $dbu) - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts "clock tree: $inst_name/$pin_name through $gate_name beside [$leaf getName] on [$net getName]"
  } else {
    $iterm connect $net
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $iterm] \
      -location [list $x $y] -buffer_name clkbuf_macro_$macro_count -net_name clknet_macro_$macro_count
    puts "clock tree: $inst_name/$pin_name beside [$leaf getName] on [$net getName]"
  }
  incr macro_count
}
detailed_placement

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

source $::env(LL_PORT_ROOT)/flow/scan_reorder.tcl

# -----------------------------------------------------------------------------
# Scan clock legs
# -----------------------------------------------------------------------------

# The tree builder feeds the four scan legs from one branch point west of
# the core mux and delays them all to the latest, so scan_clk reached the
# core tree through three buffers and about 160 um of wire. Each leg gets a
# buffer of its own at the port instead, the idle tree goes, and the shift
# balance below delays the shallower trees.
set scan_net [[$block findBTerm scan_clk] getNet]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set core     [$block getCoreArea]
set port_x   [expr {min(max([$port_box xCenter], [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
set port_y   [expr {min(max([$port_box yCenter], [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
set idle     {}

# A leg in LL_SCAN_DIRECT_LEGS is driven from the port without a buffer, as
# the functional clock drives its own leg, where the deepest tree in shift
# needs the buffer's delay back
set direct [expr {[info exists ::env(LL_SCAN_DIRECT_LEGS)] ? $::env(LL_SCAN_DIRECT_LEGS) : {}}]
foreach mux {u_core_mux u_apb_mux u_hi_mux u_lo_mux} {
  set leg [[$block findInst u_clkgen.$mux.u_ao22] findITerm B1]
  set old_driver [[$leg getNet] getFirstOutput]
  if {$old_driver ne "NULL"} {
    lappend idle [[$old_driver getInst] getName]
  }
  $leg disconnect
  $leg connect $scan_net
  if {$mux in $direct} {
    puts "clock tree: scan_clk drives u_clkgen.$mux from its port"
    continue
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $leg] \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]] -buffer_name clkbuf_scan_$mux -net_name clknet_scan_$mux
}

# A tree buffer left without loads goes, with any driver that it leaves idle
while {[llength $idle]} {
  set name [lindex $idle 0]
  set idle [lrange $idle 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_tree_buffer $inst] || [llength [[[$inst findITerm Y] getNet] getITerms]] > 1} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input  [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "clock tree: removed the idle scan tree buffer $name"
  if {[$input getFirstOutput] ne "NULL"} {
    lappend idle [[[$input getFirstOutput] getInst] getName]
  }
}

# -----------------------------------------------------------------------------
# Balance for shift
# -----------------------------------------------------------------------------

# In shift scan_clk drives all three trees through the scan muxes, and the
# crossings between the domains become hold paths. The tree builder already
# delays scan_clk towards the shallower trees; what is left over 20 ps at SS
# is made up with buffers on scan_clk's own branch into each scan mux, which
# leaves the functional insertion delays alone.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set domains {core core_clk u_core_mux link {phy_hi phy_lo} u_hi_mux apb apb_clk u_apb_mux}
set domain_of [dict create]
foreach {domain clocks mux} $domains {
  foreach pin [all_registers -clock [get_clocks $clocks] -clock_pins] {
    dict set domain_of [get_full_name $pin] $domain
  }
}

proc shift_means {domain_of} {
  set sum [dict create]
  set count [dict create]
  dict for {pin latency} [dict get [::clock_arrival::sinks scan_clk] slow] {
    set name [get_full_name $pin]
    if {[dict exists $domain_of $name]} {
      set domain [dict get $domain_of $name]
      dict set sum $domain [expr {([dict exists $sum $domain] ? [dict get $sum $domain] : 0.0) + $latency}]
      dict incr count $domain
    }
  }
  set means [dict create]
  dict for {domain total} $sum {
    dict set means $domain [expr {round($total / [dict get $count $domain])}]
  }
  return $means
}

set means [shift_means $domain_of]
puts "clock tree: mean scan_clk arrival at SS by domain $means"
set added 0
for {set round 0} {$round < 12} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  foreach {domain clocks mux} $domains {
    if {$latest - [dict get $means $domain] > 20} {
      lappend early $mux
    }
  }
  if {![llength $early]} {
    break
  }
  foreach mux $early {
    set cell [get_cells -filter "ref_name =~ AO22*" "u_clkgen?${mux}?*"]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins -of_objects $cell -filter "name == B1"] \
      -buffer_name clkbuf_shift_$added -net_name clknet_shift_$added
    incr added
  }
  estimate_parasitics -placement
  set means [shift_means $domain_of]
}
detailed_placement
puts "clock tree: mean scan_clk arrival at SS after $added shift buffers $means"

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean register clock arrival. The SDC
# gives ports delays against several clocks with -add_delay, so the delays
# read before the tree go first, or they would stay beside the new ones.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
source $::env(LL_PORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
