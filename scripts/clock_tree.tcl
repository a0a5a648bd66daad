# =============================================================================
# clock_tree.tcl    Skew and insertion delay of each clock tree
# =============================================================================

# Insertion is the latest late arrival at a rising-edge register clock pin,
# skew the latest minus the earliest, at SS (LL_CORNER) with the mode's
# derates. The mean at the interface's port registers, the edge that the port
# budgets count from, is given midway between early and late arrival. The
# falling-edge clock-mux control flops are left out. Macro clock pins are
# judged on lines of their own against the same limits, and the path to the
# latest register is listed stage by stage with its wires.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib $platform/lib/NLDM
set corner [expr {[info exists ::env(LL_CORNER)] ? $::env(LL_CORNER) : "SS"}]
set libraries [glob $lib/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2*.lib*]
foreach file [lsearch -all -inline -not -glob $libraries *_250407*] {
  read_liberty $file
}
read_liberty $lib/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LL_DEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(LL_SDC_NAME)_$::env(LL_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(LL_SPEF)

# -----------------------------------------------------------------------------
# Wires and clock paths
# -----------------------------------------------------------------------------

# Routed length of a net by layer, in um, from the DEF's wires
proc wire_by_layer {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return "unrouted"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set lengths [dict create]
  set layer {}
  set last {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$last ne {}} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      }
      12 {
        break
      }
    }
  }
  set text {}
  dict for {layer length} $lengths {
    if {$length >= 500} {
      lappend text [format "%s %.1f" $layer [expr {$length / 1000.0}]]
    }
  }
  return [join [lsort $text] ", "]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return {}
  }
  return $arrival
}

# Stages from the clock port to a sink, each with its cell delay, the wire
# delay to the next stage, the fanout and the routed wire
proc print_clock_path {clock sink} {
  set stages {}
  set pin $sink
  while {1} {
    set net     [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set port    [get_ports -quiet -of_objects $net]
    set load_arrival [late_arrival $pin]
    set fanout  [expr {[llength [get_pins -of_objects $net]] - [llength $drivers]}]
    if {![llength $drivers]} {
      lappend stages [list [get_full_name $port] port {} 0.0 {} $load_arrival $fanout [wire_by_layer [get_full_name $net]]]
      break
    }
    set driver [lindex $drivers 0]
    set inst   [get_cells -of_objects $driver]
    # A generated clock's source pin carries its master clock alone
    set input  {}
    foreach any {0 1} {
      foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
        set clocks [lmap c [get_property $candidate clocks] {get_name $c}]
        if {!($any ? [llength $clocks] : $clock in $clocks)} {
          continue
        }
        set arrival [late_arrival $candidate]
        if {$arrival ne {} && ($input eq {} || $arrival > [late_arrival $input])} {
          set input $candidate
        }
      }
      if {$input ne {}} {
        break
      }
    }
    lappend stages [list [get_full_name $inst] [get_property $inst ref_name] \
      [expr {$input eq {} ? {} : [late_arrival $input]}] [late_arrival $driver] {} $load_arrival $fanout [wire_by_layer [get_full_name $net]]]
    if {$input eq {}} {
      break
    }
    set pin $input
  }
  puts "path  $clock to [get_full_name $sink]"
  puts [format "path  %-44s %-22s %7s %7s %7s %4s  %s" stage cell arrival cell wire load "wire by layer (um)"]
  foreach stage [lreverse $stages] {
    lassign $stage name cell input output unused load fanout wires
    set cell_delay [expr {$input eq {} ? {} : [format %.1f [expr {$output - $input}]]}]
    set wire_delay [expr {$output eq {} ? {} : [format %.1f [expr {$load - $output}]]}]
    puts [format "path  %-44s %-22s %7.1f %7s %7s %4d  %s" $name $cell $output $cell_delay $wire_delay $fanout $wires]
  }
  puts [format "path  %-44s %-22s %7.1f" [get_full_name $sink] sink $load]
}

# Every register and macro clock pin on a tree must have an arrival, in shift
# as in the functional modes. The open timer passes no edge through a clock
# gate whose test enable is held at 1, so this check runs in the layout tool.
proc untimed_pins {clock what} {
  puts "FAIL $clock reaches $what with no arrival"
  set ::failed 1
}

# Registers behind the interface ports, found through the logic between
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen  [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match {fab_*} [$bterm getName]] || [string match {phy_[rt]x_*} [$bterm getName]] ||
        [string match {apb_p*} [$bterm getName]] || [$bterm getName] in {phy_link_up apb_irq}} {
      lappend queue [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net direction
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen "$direction [$net getName]"]} {
      continue
    }
    dict set seen "$direction [$net getName]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set ahead [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$ahead} {
        continue
      }
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [regexp {^(ASYNC_)?DFF|^SDF|^DHL|^DLL|^ICG} [$master getName]]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && ($direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal])} {
          lappend queue [list [$next getNet] $direction]
        }
      }
    }
  }
  return $found
}
set port_registers [port_registers]

set failed 0
foreach clock $::env(LL_CLOCKS) {
  set late {}
  set untimed 0
  set latest_pin {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set rise [late_arrival $pin]
    if {$rise eq {}} {
      incr untimed
      continue
    }
    if {![llength $late] || $rise > [tcl::mathfunc::max {*}$late]} {
      set latest_pin $pin
    }
    lappend late $rise
  }
  if {![llength $late]} {
    puts "FAIL $clock: no register clock pin found"
    set failed 1
    continue
  }
  set port_sum 0.0
  set port_count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      set early [get_property $pin arrival_min_rise]
      set rise  [late_arrival $pin]
      if {$rise ne {} && [string is double -strict $early]} {
        set port_sum [expr {$port_sum + ($early + $rise) / 2.0}]
        incr port_count
      }
    }
  }
  if {$port_count} {
    puts [format "port  %-9s mode %-8s corner %s  port registers %5d  mean arrival %6.1f ps" \
      $clock $::env(LL_MODE) $corner $port_count [expr {$port_sum / $port_count}]]
  }

  set latency [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$latency - [tcl::mathfunc::min {*}$late]}]
  set verdict PASS
  if {$skew > $::env(LL_MAX_SKEW_PS) || $latency > $::env(LL_MAX_LATENCY_PS)} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s %-9s mode %-8s sinks %6d  insertion %6.1f ps (mean %6.1f)  skew %6.1f ps" \
    $verdict $clock $::env(LL_MODE) [llength $late] $latency $mean $skew]
  if {$untimed} {
    untimed_pins $clock "$untimed register clock pins"
  }

  # Macro clock pins, on the domain's register tree
  set earliest [tcl::mathfunc::min {*}$late]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] -filter "name == wclk || name == rclk"] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
      continue
    }
    set rise [late_arrival $pin]
    if {$rise eq {}} {
      untimed_pins $clock "macro [get_full_name $pin]"
      continue
    }
    set low  [expr {min($earliest, $rise)}]
    set high [expr {max($latency, $rise)}]
    set verdict PASS
    if {$rise > $::env(LL_MAX_LATENCY_PS) || $high - $low > $::env(LL_MAX_SKEW_PS)} {
      set verdict FAIL
      set failed 1
    }
    puts [format "%s %-9s mode %-8s macro %-40s insertion %6.1f ps  skew with registers %6.1f ps" \
      $verdict $clock $::env(LL_MODE) [get_full_name $pin] $rise [expr {$high - $low}]]
  }
  print_clock_path $clock $latest_pin
}
if {$failed} {
  puts "FAIL: a clock tree is outside its limits"
  exit 1
}
puts "PASS: every clock tree within $::env(LL_MAX_SKEW_PS) ps of skew and $::env(LL_MAX_LATENCY_PS) ps of insertion"
