# =============================================================================
# cts_pre.tcl    Clock wires on M5, macro clock pins set aside
# =============================================================================

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the
# trees are routed
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off and hung on their
# domain's register tree once it is built. With LL_MACRO_GATES set, each pin
# is driven by a clock gate of its own, whose clock pin is set aside instead;
# the gate then takes the place of the pin's leaf buffer.
set ::ll_macro_clocks {}
set macro_gates [expr {[info exists ::env(LL_MACRO_GATES)] && $::env(LL_MACRO_GATES) ne ""}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    set gated  [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    if {$gated != $macro_gates} {
      error "clock tree: [$inst getName]/$pin is [expr {$gated ? {} : {not }}]driven by a clock gate, against LL_MACRO_GATES"
    }
    if {$gated} {
      set gate [$driver getInst]
      if {[llength [[$iterm getNet] getITerms]] != 2} {
        error "clock tree: the gate [$gate getName] drives more than [$inst getName]/$pin"
      }
      set gate_clock [$gate findITerm CLK]
      lappend ::ll_macro_clocks [list [$inst getName] $pin [[$gate_clock getNet] getName] [$gate getName]]
      $gate_clock disconnect
    } else {
      lappend ::ll_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::ll_macro_clocks] macro clock pins set aside[expr {$macro_gates ? {, each with its gate} : {}}]"

# Spare flops are set aside too and hung on a leaf of their domain's tree
# afterwards, so that the tree builder sees the sinks of the design alone.
# With them among its sinks it grew the core tree by a level, 23 ps later
# at every register.
set ::ll_spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match {spare_g*_sdfh_*} [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend ::ll_spare_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::ll_spare_clocks] spare flop clock pins set aside"

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# A root cell goes to the centroid of the registers and clock gates that it
# drives, each gate weighed by its own registers, where the tree starts
set dbu [$block getDbUnitsPerMicron]
proc move_to_centroid {name} {
  set block [ord::get_db_block]
  set cell  [$block findInst $name]
  set root  [[$cell findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [$root getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set weight 1
    set gated [[$load getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      set weight [expr {[llength [[$gated getNet] getITerms]] - 1}]
    }
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr count $weight
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $cell setLocation $x $y
  detailed_placement
  return [list $x $y $count]
}

# Global placement leaves the core scan mux beside the other clock muxes at
# the PHY edge, so core_clk crossed the die from the east edge and came back
lassign [move_to_centroid u_clkgen.u_core_mux.u_ao22] x y count
puts [format "clock tree: core clock mux at (%.1f %.1f), centroid of %d registers" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]

# The link clock's OR goes there too. Left beside the PHY pins, at the south
# end of the link registers, its tree ran north to their centre and back,
# one level deeper and 34 ps later (r30). Its two gates stay by the PHY
# clocks' muxes. LL_LINK_ROOT_IN_PLACE leaves the OR where placement put it.
if {[info exists ::env(LL_LINK_ROOT_IN_PLACE)] && $::env(LL_LINK_ROOT_IN_PLACE) ne ""} {
  puts "clock tree: link clock root left in place"
} else {
  lassign [move_to_centroid u_clkgen.u_link_or.u_or2] x y count
  puts [format "clock tree: link clock root at (%.1f %.1f), centroid of %d registers" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Repair after the tree may rebuffer a port's net and drop the buffer that
# stands between each data port and its logic (seen on rst_core_n, whose
# loads then met the port directly). The nets between the data ports and
# their buffers are left alone from here on.
set clock_ports {core_clk phy_hi phy_lo apb_clk scan_clk}

# Placement's own repair can take a data input's buffer away again, and the
# register's pin then meets the port, where no hold buffer can go later
# (two fabric inputs of the compact derivative missed hold at FF so). With
# LL_PORT_REBUFFER set, such an input gets its buffer back beside the port.
# Releases 1.1 and 2.0 were laid out without it.
set rebuffered 0
set rebuffer_ports [expr {[info exists ::env(LL_PORT_REBUFFER)] && $::env(LL_PORT_REBUFFER) ne "" ? [all_inputs] : {}}]
foreach port $rebuffer_ports {
  set name [get_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net   [$block findNet $name]
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_input -net_name port_input
  incr rebuffered
}
if {$rebuffered > 0} {
  detailed_placement
  puts "clock tree: $rebuffered data inputs buffered again at their ports"
}

set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] ni $clock_ports} {
    lappend port_nets [get_nets -of_objects $port]
  }
}
set_dont_touch $port_nets
puts "clock tree: [llength $port_nets] port nets kept as they are"
