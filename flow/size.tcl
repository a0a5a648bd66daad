# =============================================================================
# size.tcl    Die size from the synthesized netlist
# =============================================================================

# The core holds cells, taps and macros at LL_UTILIZATION once every flop but
# the reset synchronizers and clock-mux control flops has become a scan flop.
# The die is LL_ASPECT times as tall as it is wide.

foreach lef $::env(LL_SIZE_LEFS) {
  read_lef $lef
}
read_verilog $::env(LL_PORT_NETLIST)
link_design ll_port

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set target     $::env(LL_UTILIZATION)
set aspect     $::env(LL_ASPECT)
set margin     $::env(LL_CORE_MARGIN)
set site_w     0.054
set row_h      0.270
set tap_area   [expr {0.108 * $row_h}]
set tap_pitch  25.0

# -----------------------------------------------------------------------------
# Cell and macro area
# -----------------------------------------------------------------------------

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set flops      0
set nonscan    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set excluded 0
    foreach pattern $::env(LL_NONSCAN_FLOPS) {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      incr flops
    } else {
      incr nonscan
    }
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# One buffer at each port bit
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set ports       [llength [$block getBTerms]]
set cell_area   [expr {$cell_area + $ports * [master_area $port_buffer $dbu]}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Taps depend on the core width, so the width is found by iteration
set width [expr {sqrt(($cell_area + $macro_area) / $target / $aspect)}]
for {set step 0} {$step < 20} {incr step} {
  set rows      [expr {int($aspect * $width / $row_h)}]
  set taps      [expr {$rows * (2 + int($width / $tap_pitch))}]
  set needed    [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
  set width     [expr {sqrt($needed / $aspect)}]
}

# Core snapped to sites and rows, die 1.4 times as tall as wide around it
set core_w [expr {ceil($width / $site_w) * $site_w}]
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {round($aspect * $die_w * 1000) / 1000.0}]
set core_h [expr {floor(($die_h - 2 * $margin) / $row_h) * $row_h}]
set core_y [expr {round(($die_h - $core_h) / 2 / $row_h) * $row_h}]

set out [open $::env(LL_SIZE_OUT) w]
puts $out "# ll_port outline: $flops scan flops, $nonscan others, [format %.1f $cell_area] um2 of cells,\
           [format %.1f $macro_area] um2 of macros, about $taps taps"
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_w $die_h]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $core_y \
           [expr {$margin + $core_w}] [expr {$core_y + $core_h}]]
close $out
puts [format "ll_port size: die %.3f x %.3f um, core %.3f x %.3f um, %d scan flops, cells %.1f um2, macros %.1f um2" \
      $die_w $die_h $core_w $core_h $flops $cell_area $macro_area]
