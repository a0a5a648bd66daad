# =============================================================================
# views.tcl    One hand-off view of the routed block
# =============================================================================

# LL_VIEW names the view: def, netlist, lef, liberty-CORNER, spef-CORNER or
# sdc-MODE. Each runs in a session of its own, with one corner loaded.

set view  $::env(LL_VIEW)
set out   $::env(LL_VIEWS)
set root  $::env(LL_PORT_ROOT)
set lib   $::env(LL_PLATFORM)/lib/NLDM
set rules $::env(LL_PLATFORM)/rcx_patterns.rules

foreach lef $::env(LL_LEFS) {
  read_lef $lef
}
read_db $::env(LL_DB)

# Physical cells have no function
set physical {TAPCELL* FILLER* DECAP*}

proc read_corner {corner lib} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach file [glob $lib/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_2*.lib*] {
    read_liberty $file
  }
  read_liberty $lib/fakeregfile_128x64.lib
}

# Constraints of a mode behind the tree. A timing model leaves out the
# drivers of the inputs, which would count into every arc; a parent's own
# cells replace them.
proc read_mode {mode root model} {
  set ::clock_tree_built 1
  if {$model} {
    set ::ll_port_views 1
  }
  read_sdc $root/constraints/ll_port_$mode.sdc
}

switch -glob -- $view {
  def {
    write_def $out/ll_port.def
  }
  netlist {
    write_verilog -remove_cells $physical $out/ll_port.v
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $out/ll_port.lef
  }
  liberty-* {
    set corner [string range $view 8 end]
    read_corner $corner $lib
    read_mode full $root 1
    extract_parasitics -ext_model_file $rules
    write_timing_model -library_name ll_port_$corner -cell_name ll_port $out/ll_port_$corner.lib
  }
  spef-* {
    set corner [string range $view 5 end]
    read_corner $corner $lib
    extract_parasitics -ext_model_file $rules
    write_spef $out/ll_port_$corner.spef
  }
  sdc-* {
    set mode [string range $view 4 end]
    read_corner slow $lib
    read_mode $mode $root 0
    extract_parasitics -ext_model_file $rules
    write_sdc $out/ll_port_$mode.sdc
  }
  default {
    error "unknown view $view"
  }
}
