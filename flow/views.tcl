# =============================================================================
# views.tcl    One hand-off view of the routed block
# =============================================================================

# LL_VIEW names the view: def, netlist, lef, spef, sdc, liberty or timing.
# The last three take LL_MODE, and liberty and timing also LL_CORNER, whose
# Liberty files are LL_LIBS. Each runs in a session of its own, with one
# corner loaded.

set view $::env(LL_VIEW)
set out  $::env(LL_VIEWS)
set root $::env(LL_PORT_ROOT)

foreach lef $::env(LL_LEFS) {
  read_lef $lef
}
if {$view in {sdc liberty timing}} {
  foreach file $::env(LL_LIBS) {
    read_liberty $file
  }
}
read_db $::env(LL_DB)

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

# Physical cells have no function
set physical {TAPCELL* FILLER* DECAP*}

switch -- $view {
  def {
    write_def $out/ll_port.def
    exit
  }
  netlist {
    write_verilog -remove_cells $physical $out/ll_port.v
    exit
  }
  lef {
    source $root/flow/abstract.tcl
    exit
  }
  spef {
    # The platform's cut resistances, in ohms, as sign-off sets them before
    # it extracts. The platform gives V9 none, and it takes V8's value.
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(LL_RC_RULES)
    write_spef $::env(LL_SPEF)
    exit
  }
  sdc - liberty - timing {
  }
  default {
    error "unknown view $view"
  }
}

# -----------------------------------------------------------------------------
# Timing of one mode at one corner
# -----------------------------------------------------------------------------

# The SDC is read from the project's root behind the built tree, after the
# parasitics, so that the port budgets count from the extracted clock
# arrival. The parasitics are read again because a later set_load reaches a
# net only then.
set mode $::env(LL_MODE)
set spef $::env(LL_SPEF)
read_spef $spef

# A model or a parent's constraints leave out the drivers of the inputs,
# which would count into every arc; the parent's own cells replace them.
if {$view ne "timing"} {
  set ::ll_port_views 1
}
set ::clock_tree_built 1
set sdc constraints/$::env(LL_SDC_NAME)_$mode.sdc
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

if {$view eq "sdc"} {
  write_sdc $out/ll_port_$mode.sdc
  exit
}

set corner $::env(LL_CORNER)
if {$view eq "liberty"} {
  write_timing_model -library_name ll_port_${mode}_$corner -cell_name ll_port $out/ll_port_${mode}_$corner.lib
  exit
}

# -----------------------------------------------------------------------------
# Timing report
# -----------------------------------------------------------------------------

set report $::env(LL_REPORT)
set paths  10

# Check kinds by the timer's role of each endpoint
set kinds {
  setup                setup
  {output setup}       setup
  hold                 hold
  {output hold}        hold
  recovery             recovery
  removal              removal
  {clock gating setup} {clock gating setup}
  {clock gating hold}  {clock gating hold}
}
set order {setup hold recovery removal {clock gating setup} {clock gating hold}}

set ends [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e9]
if {![llength $ends]} {
  error "no timed endpoints in mode $mode at $corner"
}

# Worst slack, total negative slack, failing and all checks, by kind and by
# kind and capturing clock
set worst  [dict create]
set total  [dict create]
set failed [dict create]
set count  [dict create]
set ranked [dict create]
foreach end $ends {
  set role [$end check_role]
  if {![dict exists $kinds $role]} {
    error "endpoint [get_full_name [$end pin]] has a check of unknown role '$role'"
  }
  set kind  [dict get $kinds $role]
  set clock [$end target_clk]
  set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  set slack [sta::time_sta_ui [$end slack]]
  foreach key [list [list $kind] [list $kind $clock]] {
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr count $key
    dict incr failed $key [expr {$slack < 0}]
    dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0.0) + min($slack, 0.0)}]
  }
  dict lappend ranked $kind [list $slack $end]
}

# Pulse width and period from the timer's own check tables
proc table_rows {args} {
  set rows {}
  with_output_to_variable text [list report_check_types {*}$args -digits 1]
  foreach line [split $text \n] {
    if {[regexp {^(\S+(?: \((?:high|low)\))?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
      lappend rows [list $pin $slack]
    }
  }
  return $rows
}
foreach {kind option} {{pulse width} -min_pulse_width {min period} -min_period} {
  set rows [table_rows $option]
  if {[llength $rows] != 1} {
    error "report_check_types $option gave [llength $rows] rows where one was expected"
  }
  dict set worst  [list $kind] [lindex $rows 0 1]
  dict set failed [list $kind] [llength [table_rows $option -violators]]
  dict set sites  [list $kind] [lindex $rows 0 0]
}

# -----------------------------------------------------------------------------
# Header and summary
# -----------------------------------------------------------------------------

set file [open $report w]
puts $file "ll_port timing, mode $mode, corner $corner"
puts $file ""
puts $file [format "%-12s %s" layout $::env(LL_DB)]
puts $file [format "%-12s %s, as sign-off reads it (clocks propagated, on-chip variation, derates of the SDC)" constraints $sdc]
puts $file [format "%-12s %s, one extraction for every corner with %s," parasitics $spef $::env(LL_RC_RULES)]
puts $file "             model 0 and sign-off's cut resistances"
puts $file "libraries"
foreach library $::env(LL_LIBS) {
  puts $file "             $library"
}
puts $file "             (the SEQ copies lack the condition on the clock gates' GCLK arc, as in sign-off)"

puts $file "\nSummary (ps)"
puts $file [format "%-20s %10s %12s %8s %8s" check worst TNS failing checks]
foreach kind $order {
  set key [list $kind]
  if {[dict exists $worst $key]} {
    puts $file [format "%-20s %10.1f %12.1f %8d %8d" $kind [dict get $worst $key] [dict get $total $key] \
               [dict get $failed $key] [dict get $count $key]]
  } else {
    puts $file [format "%-20s %10s %12s %8s %8d" $kind - - - 0]
  }
}
foreach kind {{pulse width} {min period}} {
  set key [list $kind]
  puts $file [format "%-20s %10.1f %12s %8d %8s  %s" $kind [dict get $worst $key] - [dict get $failed $key] - [dict get $sites $key]]
}

puts $file "\nBy capturing clock (ps)"
puts $file [format "%-20s %-10s %10s %12s %8s %8s" check clock worst TNS failing checks]
foreach kind $order {
  foreach key [lsort [dict keys $worst [list $kind *]]] {
    if {[llength $key] != 2} {
      continue
    }
    puts $file [format "%-20s %-10s %10.1f %12.1f %8d %8d" $kind [lindex $key 1] [dict get $worst $key] \
               [dict get $total $key] [dict get $failed $key] [dict get $count $key]]
  }
}
close $file

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

set file [open $report a]
foreach kind $order {
  if {![dict exists $ranked $kind]} {
    continue
  }
  set delay [expr {$kind in {hold removal {clock gating hold}} ? "min" : "max"}]
  set pins [lmap item [lrange [lsort -real -index 0 [dict get $ranked $kind]] 0 [expr {$paths - 1}]] {
    [lindex $item 1] pin
  }]
  with_output_to_variable text [list report_checks -path_delay $delay -to $pins -group_path_count $paths \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "report_checks gave no $kind path"
  }
  puts $file "\n[string repeat = 79]\nWorst $kind paths\n[string repeat = 79]\n\n$text"
}

foreach {kind option} {{pulse width} -min_pulse_width {min period} -min_period} {
  with_output_to_variable text [list report_check_types $option -max_count 5 -verbose -digits 1]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "report_check_types $option gave no check"
  }
  puts $file "\n[string repeat = 79]\nWorst $kind checks\n[string repeat = 79]\n\n$text"
}
close $file
