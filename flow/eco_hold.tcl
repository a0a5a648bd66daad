# =============================================================================
# eco_hold.tcl    Hold-repair ECO on the routed block
# =============================================================================

# LL_ECO_STEP selects the session. "time" times LL_DB with the wires of
# LL_SPEF in mode LL_MODE at corner LL_CORNER, appends its summary to
# LL_ECO_TABLE and, with LL_ECO_LIST, lists the endpoints under
# LL_ECO_MARGIN. "edit" buffers the listed endpoints of LL_DB, routes them
# and writes LL_ECO_OUT.*.

set step $::env(LL_ECO_STEP)

foreach lef $::env(LL_LEFS) {
  read_lef $lef
}

# Timing reads one corner's libraries. The edit reads both, as the flow
# does, since the flow's written SDC names the libraries of both corners.
if {$step eq "time"} {
  set libraries [dict create $::env(LL_CORNER) $::env(LL_[string map {FF FAST SS SLOW} $::env(LL_CORNER)]_LIBS)]
} else {
  define_corners slow fast
  set libraries [dict create slow $::env(LL_SLOW_LIBS) fast $::env(LL_FAST_LIBS)]
}
dict for {corner files} $libraries {
  foreach file $files {
    if {$step eq "time"} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}
read_db $::env(LL_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Timing of one mode at one corner
# -----------------------------------------------------------------------------

# The timer sees the extracted wires only once they are read from a SPEF
# file. They come before the SDC, as in sign-off, so that the port budgets
# count from the extracted clock arrival.
proc time_mode {mode} {
  read_spef $::env(LL_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LL_PORT_ROOT)/constraints/$::env(LL_SDC_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc endpoints {delay limit} {
  find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit
}

if {$step eq "time"} {
  set mode $::env(LL_MODE)
  time_mode $mode

  set table [open $::env(LL_ECO_TABLE) a]
  foreach {delay check} {max setup min hold} {
    set worst 1e6
    set total 0.0
    set failing 0
    foreach end [endpoints $delay 1e6] {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $table [format "%-8s %-8s %-3s %-6s %9.1f %10.1f %7d" \
                 $::env(LL_ECO_STAGE) $mode $::env(LL_CORNER) $check $worst $total $failing]
  }
  close $table

  # Endpoints under the margin, with the delay each one lacks
  if {[info exists ::env(LL_ECO_LIST)]} {
    set margin $::env(LL_ECO_MARGIN)
    set list [open $::env(LL_ECO_LIST) w]
    foreach end [endpoints min $margin] {
      set pin   [$end pin]
      set slack [sta::time_sta_ui [$end slack]]
      puts $list [format "%s %.3f" [get_full_name $pin] [expr {$margin - $slack}]]
    }
    close $list
  }
  exit
}

# -----------------------------------------------------------------------------
# Endpoints to buffer
# -----------------------------------------------------------------------------

# The largest shortfall of each pin over every mode
set shortfall [dict create]
foreach file $::env(LL_ECO_LISTS) {
  set list [open $file]
  while {[gets $list line] >= 0} {
    lassign $line name lack
    if {![dict exists $shortfall $name] || $lack > [dict get $shortfall $name]} {
      dict set shortfall $name $lack
    }
  }
  close $list
}

set buffer_cell  $::env(LL_ECO_BUFFER)
set buffer_delay $::env(LL_ECO_BUFFER_DELAY)
set outputs      $::env(LL_ECO_OUT)
set skipped      {}
set plan         {}
dict for {name lack} $shortfall {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend skipped $name
    continue
  }
  lappend plan [list $name $iterm [expr {int(ceil($lack / $buffer_delay))}]]
}
puts "eco: [llength $plan] endpoints to buffer, [llength $skipped] left alone"
foreach name $skipped {
  puts "eco: no buffer at $name"
}

# -----------------------------------------------------------------------------
# Delay buffers beside the failing pins
# -----------------------------------------------------------------------------

set added 0
set touched [dict create]
if {[llength $plan]} {
  remove_fillers
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    set ::env($name) $::env(LL_$name)
  }
  source $::env(LL_PLATFORM)/fastroute.tcl
  global_route -start_incremental

  foreach item $plan {
    lassign $item name iterm count
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y

    # A macro's pins sit on its edge: the buffers go just outside it
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set x [expr {[$box xMin] - $dbu}]
      } else {
        set x [expr {[$box xMax] + $dbu}]
      }
    }
    dict set touched [[$iterm getNet] getName] 1
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [sta::db_to_sta_pin $iterm] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      dict set touched eco_hold_net_$added 1
      incr added
    }
  }
  puts "eco: $added buffers of $buffer_cell added"

  # Only the new cells move: every other placed cell is locked meanwhile
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The touched nets lose their old wires and are routed again
  dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $outputs.drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

  # Longer nets can break the antenna rule again
  if {[check_antennas -report_file $outputs.antenna.rpt] > 0} {
    repair_antennas
    detailed_route -output_drc $outputs.drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  }
  filler_placement $::env(LL_FILL_CELLS)
  global_connect
  check_placement
}

# -----------------------------------------------------------------------------
# Routing checks
# -----------------------------------------------------------------------------

set markers 0
if {[file exists $outputs.drc.rpt]} {
  set report [open $outputs.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $outputs.antenna.rpt]
puts "eco: buffers $added, routing violations $markers, antenna violations $antennas"

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LL_ECO_SDC)
write_sdc $outputs.sdc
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
