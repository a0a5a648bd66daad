# =============================================================================
# drop_estimate.tcl    Static drop of the floorplan's grid
# =============================================================================

# Before placement only the macros and taps stand in the rows. Each macro
# draws LL_DROP_MACRO_MW and the logic's LL_DROP_LOGIC_MW is shared evenly
# by the taps, which sit on every row at a fixed pitch, so the logic's
# current enters the rails spread over the core. The feed pins are the
# sources.
foreach lef $::env(LL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LL_LIBS) {
  read_liberty $lib
}
read_db $::env(LL_DB)
source $::env(LL_PORT_ROOT)/flow/layer_rc.tcl

set block [ord::get_db_block]
set macros {}
set taps   {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    BLOCK       { lappend macros $inst }
    CORE_WELLTAP { lappend taps $inst }
  }
}
if {[llength $macros] == 0 || [llength $taps] == 0} {
  error "drop estimate: [llength $macros] macros and [llength $taps] taps in $::env(LL_DB)"
}

# -----------------------------------------------------------------------------
# Powers
# -----------------------------------------------------------------------------

set macro_w [expr {$::env(LL_DROP_MACRO_MW) / 1000.0}]
set tap_w   [expr {$::env(LL_DROP_LOGIC_MW) / 1000.0 / [llength $taps]}]
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_w
}
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_w
}
puts [format "drop estimate: %d macros at %.2f mW, %d taps sharing %.1f mW" \
      [llength $macros] $::env(LL_DROP_MACRO_MW) [llength $taps] $::env(LL_DROP_LOGIC_MW)]

# -----------------------------------------------------------------------------
# Drop per rail
# -----------------------------------------------------------------------------

set volts  $::env(LL_DROP_VOLTS)
set limit  $::env(LL_DROP_LIMIT_PCT)
set failed 0
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set csv $::env(LL_DROP_OUT)/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $csv
  set worst 0.0
  set file [open $csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volt [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $volts - $volt : $volt}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  set percent [expr {100.0 * $worst / $volts}]
  if {$percent > $limit} {
    set failed 1
  }
  puts [format "%s drop estimate %s: %.2f%% (%.2f mV), limit %.1f%%" \
        [expr {$percent > $limit ? "FAIL" : "PASS"}] $net $percent [expr {1000 * $worst}] $limit]
}
if {$failed} {
  error "drop estimate: over the limit"
}
