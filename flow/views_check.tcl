# =============================================================================
# views_check.tcl    Read-back of one hand-off view
# =============================================================================

# LL_CHECK names the view: abstract, liberty, sdc or spef. The session ends
# with one line, PASS or FAIL, the view's name and what was read.

set check $::env(LL_CHECK)

proc verdict {name faults text} {
  if {[llength $faults]} {
    puts "FAIL $name: [join $faults {; }]"
    exit 1
  }
  puts "PASS $name: $text"
  exit 0
}

# Messages of a command that may only pass in silence
proc quiet {command} {
  set faults {}
  set text {}
  if {[catch {with_output_to_variable text [list uplevel #0 $command]} message]} {
    lappend faults $message
  }
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      lappend faults $line
    }
  }
  return $faults
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# Clock ports, and for each mode sample inputs with setup and hold arcs and
# sample outputs with clock-to-output arcs, each with its clock port
set clocks {core_clk phy_hi phy_lo apb_clk scan_clk}
set samples {
  full {
    inputs  {fab_tx_vld core_clk  fab_rx_rdy core_clk  phy_rx_vld phy_hi  apb_psel apb_clk  apb_pwrite apb_clk}
    outputs {fab_rx_vld core_clk  fab_tx_rdy core_clk  phy_tx_vld phy_hi  apb_pready apb_clk  apb_irq apb_clk}
  }
  reduced {
    inputs  {fab_tx_vld core_clk  fab_rx_rdy core_clk  phy_rx_vld phy_lo  apb_psel apb_clk  apb_pwrite apb_clk}
    outputs {fab_rx_vld core_clk  fab_tx_rdy core_clk  phy_tx_vld phy_lo  apb_pready apb_clk  apb_irq apb_clk}
  }
}

if {$check eq "liberty"} {
  set model $::env(LL_MODEL)
  set name  [file tail $model]
  set faults [quiet [list read_liberty $model]]
  if {[llength $faults]} {
    verdict $name $faults ""
  }
  set cell [lindex [get_lib_cells -quiet */ll_port] 0]
  if {$cell eq ""} {
    verdict $name [list "no cell ll_port"] ""
  }

  # Arcs by the pair of ports, with the timer's roles
  set arcs [dict create]
  foreach set [$cell timing_arc_sets] {
    dict lappend arcs [list [get_name [$set from]] [get_name [$set to]]] [$set role]
  }

  set faults {}
  foreach clock $clocks {
    if {[llength [get_lib_pins -quiet [get_full_name $cell]/$clock]] != 1} {
      lappend faults "no clock port $clock"
    }
  }

  set sample [dict get $samples $::env(LL_MODE)]
  foreach {port clock} [dict get $sample inputs] {
    set roles [expr {[dict exists $arcs [list $clock $port]] ? [dict get $arcs [list $clock $port]] : {}}]
    foreach role {setup hold} {
      if {$role ni $roles} {
        lappend faults "no $role arc from $clock to $port"
      }
    }
  }
  foreach {port clock} [dict get $sample outputs] {
    set roles [expr {[dict exists $arcs [list $clock $port]] ? [dict get $arcs [list $clock $port]] : {}}]
    if {"Reg Clk to Q" ni $roles} {
      lappend faults "no clock-to-output arc from $clock to $port"
    }
  }
  set ports [llength [get_lib_pins -quiet [get_full_name $cell]/*]]
  set inputs  [expr {[llength [dict get $sample inputs]] / 2}]
  set outputs [expr {[llength [dict get $sample outputs]] / 2}]
  verdict $name $faults "cell [get_full_name $cell] with $ports ports and [dict size $arcs] related pairs;\
    clock ports [join $clocks {, }]; setup and hold at $inputs inputs, clock-to-output at $outputs outputs"
}

# -----------------------------------------------------------------------------
# Netlist with the kit, the abstract and the corner's libraries
# -----------------------------------------------------------------------------

foreach lef $::env(LL_LEFS) {
  read_lef $lef
}
foreach file $::env(LL_LIBS) {
  read_liberty $file
}
if {$check eq "abstract"} {
  read_lef $::env(LL_LEF)
}
set netlist $::env(LL_NETLIST)
set faults [quiet [list read_verilog $netlist]]
lappend faults {*}[quiet {link_design ll_port}]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict [file tail $netlist] [concat $faults [list "ll_port did not link"]] ""
}

switch -- $check {
  abstract {
    set name "[file tail $::env(LL_LEF)] with [file tail $netlist]"
    set master [[ord::get_db] findMaster ll_port]
    if {$master eq "NULL"} {
      verdict $name [concat $faults [list "the abstract has no macro ll_port"]] ""
    }

    # Signal pins of the abstract against the netlist's ports
    set pins [dict create]
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        dict set pins [$term getName] [$term getIoType]
      }
    }
    set ports 0
    foreach term [$block getBTerms] {
      incr ports
      set port [$term getName]
      if {![dict exists $pins $port]} {
        lappend faults "port $port has no pin in the abstract"
      } elseif {[dict get $pins $port] ne [$term getIoType]} {
        lappend faults "port $port is [$term getIoType] in the netlist, [dict get $pins $port] in the abstract"
      }
    }
    if {[dict size $pins] != $ports} {
      lappend faults "the abstract has [dict size $pins] signal pins, the netlist $ports ports"
    }

    # Every cell has its layout and its timing
    set cells [get_cells *]
    set untimed {}
    foreach cell $cells {
      if {[$cell liberty_cell] eq "NULL"} {
        lappend untimed [get_full_name $cell]
      }
    }
    if {[llength $untimed]} {
      lappend faults "[llength $untimed] cells without Liberty, first [lindex $untimed 0]"
    }
    verdict $name $faults "linked with the kit's LEF and SS Liberty, [llength $cells] cells,\
      $ports ports matching [dict size $pins] signal pins by name and direction"
  }
  sdc {
    set sdc $::env(LL_SDC)
    lappend faults {*}[quiet [list read_sdc $sdc]]
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {![llength $clocks]} {
      lappend faults "no clocks"
    }
    verdict [file tail $sdc] $faults "read on [file tail $netlist] with no warning, clocks [join $clocks {, }]"
  }
  spef {
    set spef $::env(LL_SPEF)
    lappend faults {*}[quiet [list read_spef $spef]]
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing ?
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      lappend faults "no annotation counts in: $text"
    } else {
      # A driver whose net has no load has no wire either
      set loaded 0
      foreach line [split $text \n] {
        if {[regexp {^ (\S+)$} $line -> name]} {
          set pin [sta::find_pin $name]
          if {$pin eq "NULL" || ([$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]])} {
            incr loaded
          }
        }
      }
      if {$loaded || $partial} {
        lappend faults "$loaded drivers with loads have no parasitics, $partial have some"
      }
    }
    verdict [file tail $spef] $faults "read on [file tail $netlist] with no warning, every driver with loads\
      annotated ($missing without loads)"
  }
  default {
    error "unknown check $check"
  }
}
