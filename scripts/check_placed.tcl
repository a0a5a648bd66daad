# =============================================================================
# check_placed.tcl    Constraints, macros and supplies of a placed design
# =============================================================================

# Reads CHECK_DB with CHECK_LEFS, CHECK_LIBS and CHECK_SDC. Fails on an SDC
# command that finds nothing, an unconstrained endpoint, an unclocked
# register, an illegal macro or an unconnected supply.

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

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every query of the SDC finds something: no warning while it is read
with_output_to_variable sdc_log {
  read_sdc $::env(CHECK_SDC)
}
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {(?i)warning|error|not found}]
result [expr {[llength $unmatched] == 0}] sdc_matches "[llength $unmatched] warnings while reading [lrange $unmatched 0 2]"

foreach check {unconstrained_endpoints no_clock generated_clocks loops no_input_delay no_output_delay} {
  with_output_to_variable report {
    check_setup -$check -verbose
  }
  set lines [lsearch -all -inline -regexp [split $report \n] {\S}]
  result [expr {[llength $lines] == 0}] $check "[llength $lines] lines from check_setup [lrange $lines 0 3]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

with_output_to_variable placement {
  check_placement -verbose
}
set faults [lsearch -all -inline -regexp [split $placement \n] {(?i)fail|error|overlap|violat}]
result [expr {[llength $faults] == 0}] placement "[llength $faults] placement faults [lrange $faults 0 2]"

set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        set clear 0
      }
    }
  }
  result [expr {$inside && $clear && [$inst isFixed]}] macro \
    "[$inst getName] [$inst getPlacementStatus], [expr {$inside ? {inside} : {outside}}] the core, [expr {$clear ? {clear of} : {over}}] other macros"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $loose] == 0}] supply_pins "[llength $loose] supply pins on no net [lrange $loose 0 4]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result $ok supply_grid_$net [expr {$ok ? "every shape and pin joined" : $message}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
