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
# Keep-out and corridor of the final layout
# -----------------------------------------------------------------------------

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The overlap of two boxes, empty where they share no area
proc clip {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region rx0 ry0 rx1 ry1
  set x0 [expr {max($x0, $rx0)}]
  set y0 [expr {max($y0, $ry0)}]
  set x1 [expr {min($x1, $rx1)}]
  set y1 [expr {min($y1, $ry1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  list $x0 $y0 $x1 $y1
}

proc inside_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach outer $boxes {
    lassign $outer ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

proc microns {box} {
  join [lmap value $box { regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {} }]
}

# The layout's boxes are taken relative to its die and scaled to the
# abstract's units once it is read. The straps are the supply shapes, vias
# included, and those of the layer above the keep-out's top layer cross it
# as the monitor's supply.
set opening {}
if {$check eq "abstract"} {
  read_db $::env(LL_DB)
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  proc local {box} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - [$::die xMin]}] [expr {$y0 - [$::die yMin]}] [expr {$x1 - [$::die xMin]}] [expr {$y1 - [$::die yMin]}]
  }

  set keepout [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] ? [continue] : [corners [$blockage getBBox]]}
  }]
  set keepout_layers {}
  set corridor_layers {}
  set corridor {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[llength $keepout] == 1 && [corners $box] eq [lindex $keepout 0]} {
      lappend keepout_layers $layer
    } elseif {[$box xMin] == [$die xMin]} {
      lappend corridor_layers $layer
      if {$corridor eq "" || [$box dx] > [lindex $corridor 2] - [lindex $corridor 0]} {
        set corridor [corners $box]
      }
    }
  }
  set corridor_layers [lsort -unique $corridor_layers]

  if {[llength $keepout] == 1 && [llength $keepout_layers] && $corridor ne ""} {
    set keepout  [local [lindex $keepout 0]]
    set corridor [local $corridor]
    set top [lindex [lsort -integer [lmap layer $keepout_layers { [$tech findLayer $layer] getRoutingLevel }]] end]
    set strap_layer [[$tech findRoutingLayer [expr {$top + 1}]] getName]
    set straps [dict create]
    set supply [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
          foreach part $parts {
            set layer [[$part getTechLayer] getName]
            set shape [local [corners $part]]
            if {$layer in $corridor_layers && [set piece [clip $shape $corridor]] ne ""} {
              dict lappend straps $layer $piece
            }
            if {![$box isVia] && $layer eq $strap_layer && [$box getWireShapeType] eq "STRIPE"
                && [set piece [clip $shape $keepout]] ne ""} {
              dict lappend supply $net_name $piece
            }
          }
        }
      }
    }
    set opening [dict create keepout $keepout keepout_layers $keepout_layers corridor $corridor \
      corridor_layers $corridor_layers straps $straps strap_layer $strap_layer supply $supply dbu $dbu]
  } else {
    set opening [dict create fault "the layout has no keep-out or no corridor (hard placement blockages\
      [llength $keepout], keep-out layers '$keepout_layers', corridor '[microns $corridor]')"]
  }
  ord::clear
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
set faults {}
if {$check eq "abstract"} {
  set faults [quiet [list read_lef $::env(LL_LEF)]]
}
set netlist $::env(LL_NETLIST)
lappend faults {*}[quiet [list read_verilog $netlist]]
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

    # The keep-out, open on its layers, and the corridor, open on its own
    # but for the straps, which the abstract must show
    if {[dict exists $opening fault]} {
      verdict $name [concat $faults [list [dict get $opening fault]]] ""
    }
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / [dict get $opening dbu]}]
    proc scaled {box} {
      lmap value $box { expr {round($value * $::scale)} }
    }
    set keepout  [scaled [dict get $opening keepout]]
    set corridor [scaled [dict get $opening corridor]]
    set strap_layer [dict get $opening strap_layer]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set shown [dict create]
    foreach box [$master getObstructions] {
      set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
      dict lappend shown $layer [list obstruction [corners $box]]
    }
    set terms [dict create]
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
          dict lappend shown $layer [list [$term getName] [corners $box]]
          dict lappend terms [$term getName] $layer [corners $box]
        }
      }
    }

    foreach layer [dict get $opening keepout_layers] {
      set over {}
      if {[dict exists $shown $layer]} {
        foreach item [dict get $shown $layer] {
          lassign $item owner box
          if {[clip $box $keepout] ne ""} {
            lappend over "$owner ([microns $box])"
          }
        }
      }
      if {[llength $over]} {
        lappend faults "$layer shapes over the keep-out: [llength $over], first [lindex $over 0]"
      }
    }

    set strap_count 0
    foreach layer [dict get $opening corridor_layers] {
      set straps [lmap box [expr {[dict exists $opening straps $layer] ? [dict get $opening straps $layer] : {}}] {
        scaled $box
      }]
      incr strap_count [llength $straps]
      set items [expr {[dict exists $shown $layer] ? [dict get $shown $layer] : {}}]
      set over {}
      set cover {}
      foreach item $items {
        lassign $item owner box
        set part [clip $box $corridor]
        if {$part eq ""} {
          continue
        }
        lappend cover $part
        if {$owner eq "obstruction" && ![inside_any $part $straps]} {
          lappend over "([microns $part])"
        }
      }
      if {[llength $over]} {
        lappend faults "$layer obstructions in the corridor other than straps: [llength $over], first [lindex $over 0]"
      }
      set hidden [lmap strap $straps { expr {[inside_any $strap $cover] ? [continue] : "([microns $strap])"} }]
      if {[llength $hidden]} {
        lappend faults "$layer straps in the corridor missing from the abstract: [llength $hidden], first [lindex $hidden 0]"
      }
    }

    # The straps over the keep-out are their net's ports, free of obstruction
    set supply_count 0
    set obstructions [lmap item [expr {[dict exists $shown $strap_layer] ? [dict get $shown $strap_layer] : {}}] {
      expr {[lindex $item 0] eq "obstruction" ? [lindex $item 1] : [continue]}
    }]
    dict for {net_name straps} [dict get $opening supply] {
      set own {}
      if {[dict exists $terms $net_name]} {
        foreach {layer box} [dict get $terms $net_name] {
          if {$layer eq $strap_layer} {
            lappend own $box
          }
        }
      }
      set missing {}
      set covered {}
      foreach strap $straps {
        set strap [scaled $strap]
        incr supply_count
        if {![inside_any $strap $own]} {
          lappend missing "([microns $strap])"
        }
        foreach box $obstructions {
          if {[clip $box $strap] ne ""} {
            lappend covered "([microns $strap])"
            break
          }
        }
      }
      if {![llength $straps]} {
        lappend faults "no $net_name strap on $strap_layer crosses the keep-out"
      }
      if {[llength $missing]} {
        lappend faults "$net_name straps over the keep-out without a $net_name port on $strap_layer: [llength $missing], first [lindex $missing 0]"
      }
      if {[llength $covered]} {
        lappend faults "$net_name straps over the keep-out under an obstruction: [llength $covered], first [lindex $covered 0]"
      }
    }

    verdict $name $faults "linked with the kit's LEF and SS Liberty, [llength $cells] cells,\
      $ports ports matching [dict size $pins] signal pins by name and direction;\
      keep-out ([microns $keepout]) open on [join [dict get $opening keepout_layers] {, }],\
      corridor ([microns $corridor]) open on [join [dict get $opening corridor_layers] {, }] but for $strap_count supply shapes,\
      $supply_count supply ports on $strap_layer over the keep-out"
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
