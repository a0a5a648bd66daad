# =============================================================================
# report_timing.tcl    Slack per clock and the worst paths by unit
# =============================================================================

# Times the database LL_DB in mode LL_MODE at the corner LL_CORNER (SS by
# default, or FF) alone, with extracted or placement parasitics, and writes
# LL_REPORT: WNS, TNS and failing endpoints for each capturing clock, setup
# and hold, then the worst paths with the unit and the cells along them.

set root $::env(LL_PORT_ROOT)
set lib  $::env(LL_PLATFORM)/lib/NLDM

foreach lef $::env(LL_LEFS) {
  read_lef $lef
}
set corner [expr {[info exists ::env(LL_CORNER)] ? $::env(LL_CORNER) : "SS"}]
# the kit's dated libraries only; a later SIMPLE view is not used by sign-off
set libraries [glob $lib/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2*.lib*]
foreach file [lsearch -all -inline -not -glob $libraries *_250407*] {
  read_liberty $file
}
read_liberty $lib/fakeregfile_128x64.lib
read_db $::env(LL_DB)

set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $root/constraints/$::env(LL_SDC_NAME)_$::env(LL_MODE).sdc
source $::env(LL_PLATFORM)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extracted parasitics once routed, else those of the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer sees extracted wires only once they are read back as SPEF.
if {$routed} {
  extract_parasitics -ext_model_file $::env(LL_PLATFORM)/rcx_patterns.rules
  set spef [file rootname $::env(LL_DB)]_$::env(LL_MODE)_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The unit of an instance is the first part of its name
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

set out [open $::env(LL_REPORT) w]
puts $out "mode $::env(LL_MODE), corner $corner, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, [expr {$routed ? {extracted} : {placement}}] parasitics"
proc slack_table {out delay} {
  puts $out [format "\n%s, %-10s %10s %12s %8s" $delay clock "WNS (ps)" "TNS (ps)" failing]
  set ends  [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
  set worst [dict create]
  set total [dict create]
  set count [dict create]
  set paths [dict create]
  foreach end $ends {
    set clock [$end endpoint_clock]
    set name  [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    dict incr count $name 0
    dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + min($slack, 0.0)}]
    if {$slack < 0} {
      dict incr count $name
    }
    dict lappend paths $name [list $slack $end]
  }
  foreach name [lsort [dict keys $worst]] {
    puts $out [format "%-15s %10.1f %12.1f %8d" $name [dict get $worst $name] \
               [dict get $total $name] [dict get $count $name]]
  }
  return $paths
}

# The cell output or port with the largest delay of a path's data part
proc largest_stage {end} {
  sta::with_output_to_variable text { sta::report_path_end $end }
  set best {}
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay pin cell]
        && ($best eq {} || $delay > [lindex $best 0])} {
      set best [list $delay $pin [regsub {_ASAP7_75t_\w+$} $cell {}]]
    }
  }
  if {$best eq {}} {
    return "none"
  }
  lassign $best delay pin cell
  format "%s (%s) %.1f ps" $pin $cell $delay
}

proc worst_paths {out paths delay} {
  foreach name [lsort [dict keys $paths]] {
    puts $out "\nworst $delay paths captured by $name"
    set shown 0
    foreach item [lsort -real -index 0 [dict get $paths $name]] {
      lassign $item slack end
      set pins [lreverse [[$end path] pins]]

      # The launching register's clock pin, or the input port
      set start [get_full_name [lindex $pins 0]]
      foreach pin $pins {
        if {[regexp {/(CLK|wclk|rclk)$} [get_full_name $pin]]} {
          set start [get_full_name $pin]
          break
        }
      }
      set stop  [get_full_name [lindex $pins end]]
      set cells {}
      set last  {}
      foreach pin $pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne $last} {
          lappend cells [get_name [$inst cell]]
          set last $inst
        }
      }
      puts $out [format "%8.1f ps  %s -> %s  (%s to %s, %d cells)" $slack $start $stop \
                 [unit_of $start] [unit_of $stop] [llength $cells]]
      puts $out "          [join [lmap cell $cells { regsub {_ASAP7_75t_\w+$} $cell {} }] { }]"
      puts $out "          largest stage [largest_stage $end]"
      if {[incr shown] == 5} {
        break
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Setup, then hold
# -----------------------------------------------------------------------------

set setup [slack_table $out max]
set hold  [slack_table $out min]
worst_paths $out $setup setup
worst_paths $out $hold hold
close $out
