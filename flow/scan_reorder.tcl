# =============================================================================
# scan_reorder.tcl    Chain order by clock leaf, behind the tree
# =============================================================================

# Each chain keeps its flops but is stitched again with the flops of one
# leaf net of the tree next to each other, from south to north, so that
# most shift hops see no skew and need no hold buffers. The chain still
# ends on no synchronizer's first stage, and buffers left without a load go.

set block  [ord::get_db_block]
set chains $::env(LL_SCAN_CHAINS)

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The SI pins and scan_out ports that a net reaches through repeaters
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc y_of {inst} { lindex [$inst getLocation] 1 }

set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {

  # Walk the chain as stitched
  set head  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net   $head
  set flops {}
  set tail  {}
  while {$tail eq {}} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] next stages after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set tail $item
    } else {
      set inst [$item getInst]
      lappend flops $inst
      if {[llength $flops] == 1} {
        set head [$item getNet]
      }
      set net [[$inst findITerm QN] getNet]
    }
  }

  # The port side of scan_out: the input of its output buffer, or the port
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_pin  {}
  set out_net  [$out_port getNet]
  set driver   [$out_net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set out_pin [[$driver getInst] findITerm A]
  }

  # Groups by clock leaf net, ordered by their mean height, flops by height
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [y_of $inst]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} $members]]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $group 1]
  }
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match {*sync_stage1*} [[lindex $order $end] getName]]} {
    incr end -1
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # Stitch again: scan_in, QN to SI, scan_out
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$out_pin ne {}} {
    $out_pin disconnect
    $out_pin connect $previous
  } else {
    $out_port disconnect
    $out_port connect $previous
  }
  incr moved [llength $order]
}

# Repeaters that fed only the old hops
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
}
puts "scan reorder: $moved flops stitched by clock leaf, $removed repeaters removed"
