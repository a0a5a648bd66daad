# =============================================================================
# clock_tree.tcl    Skew and insertion delay of each clock tree
# =============================================================================

# Reads the final DEF with its parasitics at SS in one mode and prints
# the insertion delay (latest arrival at a register clock pin) and the skew
# (latest minus earliest arrival, both late, as one corner and one derate
# see them) of the rising-edge registers of each clock; macros' clock pins
# and the falling-edge clock-mux control flops are left out, then a verdict against the
# limits. Environment: LL_DEF, LL_SPEF, LL_MODE, LL_CLOCKS, LL_MAX_SKEW_PS and
# LL_MAX_LATENCY_PS.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib $platform/lib/NLDM
set libraries [glob $lib/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]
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
read_sdc constraints/ll_port_$::env(LL_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(LL_SPEF)

set failed 0
foreach clock $::env(LL_CLOCKS) {
  set late {}
  set untimed 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise] || abs($rise) > 1e6} {
      incr untimed
      continue
    }
    lappend late $rise
  }
  if {![llength $late]} {
    puts "FAIL $clock: no register clock pin found"
    set failed 1
    continue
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
  # The timer passes no edge through a clock gate whose test enable is held
  # at 1, so in shift the gated registers have no arrival here.
  if {$untimed} {
    puts "note: $clock has $untimed register clock pins with no arrival in this mode"
  }
}
if {$failed} {
  puts "FAIL: a clock tree is outside its limits"
  exit 1
}
puts "PASS: every clock tree within $::env(LL_MAX_SKEW_PS) ps of skew and $::env(LL_MAX_LATENCY_PS) ps of insertion"
