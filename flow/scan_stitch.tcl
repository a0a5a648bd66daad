# =============================================================================
# scan_stitch.tcl    Scan chains by domain and location, scan_en tree
# =============================================================================

# LL_SCAN_CHAINS chains, each within one clock domain, shared out between the
# domains by flop count and stitched in vertical stripes of the first global
# placement. SDFH has QN only, so each chain inverts at every stage. No chain
# ends on a synchronizer's first stage, which would read a port besides the
# next flop.

set block   [ord::get_db_block]
set chains  $::env(LL_SCAN_CHAINS)
set scan_en [$block findNet scan_en]

# -----------------------------------------------------------------------------
# Flops of each domain
# -----------------------------------------------------------------------------

set domains {core core_clk link {phy_hi phy_lo} apb apb_clk}
set total 0
foreach {domain clocks} $domains {
  set flops($domain) {}
  foreach cell [all_registers -cells -clock [get_clocks $clocks]] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
      lappend flops($domain) $inst
    }
  }
  incr total [llength $flops($domain)]
}

# Chains shared out by the largest remainder, at least one per domain
set left $chains
foreach {domain clocks} $domains {
  set share($domain) [expr {max(1, int(double($chains) * [llength $flops($domain)] / $total))}]
  incr left -$share($domain)
}
while {$left > 0} {
  set best {}
  foreach {domain clocks} $domains {
    set load [expr {double([llength $flops($domain)]) / $share($domain)}]
    if {$best eq {} || $load > [lindex $best 0]} {
      set best [list $load $domain]
    }
  }
  incr share([lindex $best 1])
  incr left -1
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc free_port {block name} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    # The RTL ties scan_out low: a tie cell left without a load goes
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_x {a b} { expr {[x_of $a] - [x_of $b]} }
proc by_y {a b} { expr {[y_of $a] - [y_of $b]} }

set chain 0
foreach {domain clocks} $domains {
  set ordered [lsort -command by_x $flops($domain)]
  set count   [llength $ordered]
  for {set stripe 0} {$stripe < $share($domain)} {incr stripe} {
    set first [expr {$stripe * $count / $share($domain)}]
    set last  [expr {($stripe + 1) * $count / $share($domain) - 1}]
    set members [lsort -command by_y [lrange $ordered $first $last]]

    # End on any flop but a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match {*sync_stage1*} [[lindex $members $end] getName]]} {
      incr end -1
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    # scan_in, flop to flop from QN to SI, scan_out
    set scan_in  [free_port $block "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan_q"]
    }
    [free_port $block "scan_out\[$chain\]"] connect $previous

    puts "scan chain $chain: $domain, [llength $members] flops"
    incr chain
  }
}

# -----------------------------------------------------------------------------
# scan_en tree
# -----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. Its loads are split by
# location into groups of at most 24, each driven by a buffer at its centre,
# level by level until the port drives 24 or fewer.
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap iterm $iterms { list [lindex [$iterm getAvgXY] [expr {$wide ? 1 : 2}]] $iterm }]
  set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_by_place [lrange $sorted $half end] $limit]
}

set dbu   [$block getDbUnitsPerMicron]
set level 0
while {[llength [set loads [lmap iterm [$scan_en getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]] > 24} {
  incr level
  foreach group [split_by_place $loads 24] {
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + double($pin_x) / $dbu / [llength $group]}]
      set y [expr {$y + double($pin_y) / $dbu / [llength $group]}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap iterm $group { sta::db_to_sta_pin $iterm }] \
      -location [list $x $y] -buffer_name scan_en_buf_$level -net_name scan_en_$level
  }
}
puts "scan_en tree: $level levels"
