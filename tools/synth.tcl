# =============================================================================
# synth.tcl    Synthesis of ll_port for gatesyn
# =============================================================================

# Settings from tools.mk
set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(SYNTH_LIB_DIR)
set threads   $::env(SYNTH_THREADS)
set vt_list   $::env(SYNTH_VT)

file mkdir $out_dir
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# SS corner, every threshold given, the macro last because the first file sets
# the units
foreach vt $vt_list {
  foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# Q-output flops are barred. Scan flops and clock gates come only from the
# layout's swap and the wrappers. The platform's fractional drives are
# barred as in layout.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# SLVT counts double its area for leakage, which keeps its share of cells
# under a third
set_layout_estimate -figures {leak_price 1.0}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, so that the layout can find
# synchronizers and equivalence pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions $sources
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

synthesize -effort high -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist -flat $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt

# Threshold shares of the cells, from the netlist
set netlist [open $out_dir/$top.v]
set text [read $netlist]
close $netlist
set counts [dict create R 0 L 0 SL 0]
foreach {match vt} [regexp -all -inline {_ASAP7_75t_(R|L|SL) } $text] {
  dict incr counts $vt
}
set cells 0
foreach vt {R L SL} {
  incr cells [dict get $counts $vt]
}
set share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
puts [format "threshold shares: RVT %d, LVT %d, SLVT %d of %d cells, SLVT %.1f%%" \
      [dict get $counts R] [dict get $counts L] [dict get $counts SL] $cells $share]
if {$share > 32.0} {
  puts "ERROR: SLVT share [format %.1f $share]% is above 32%"
  exit 1
}
