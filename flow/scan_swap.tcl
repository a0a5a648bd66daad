# =============================================================================
# scan_swap.tcl    Replace the functional flops by scan flops
# =============================================================================

# Every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and
# threshold, with SE on scan_en and SI left for stitching. The reset
# synchronizers and the clock-mux control flops (LL_NONSCAN_FLOPS) stay.
# The masters differ in pins, so each flop is rebuilt under its own name.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set swapped  0
set kept     0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    continue
  }
  set inst_name [$inst getName]
  set excluded 0
  foreach pattern $::env(LL_NONSCAN_FLOPS) {
    if {[string match $pattern $inst_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set scan_inst   [odb::dbInst_create $block $scan_master ${inst_name}__scan]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

puts "scan swap: $swapped flops became scan flops, $kept stay plain"
