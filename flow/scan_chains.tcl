# scan chains
# Eight chains, each on one clock: four on clk_core and one each on clk_rxa, clk_rxb, clk_tx and
# clk_cfg. Flops are ordered by location, so each chain is stitched along the placement.

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
      if {[regexp {__(clk)?inv} $master]} {
        error "[$inst getName] inverts a clock ahead of scan flops"
      }
    } else {
      error "[$inst getName] ($master) drives a flop clock and is neither a buffer nor a clock gate"
    }
  }
  error "clock trace from [[$iterm getInst] getName] did not end"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains {clk_core clk_rxa clk_rxb clk_tx clk_cfg}
foreach domain $domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $domains} {
    error "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# serpentine order
# A group is cut into strips 20 um tall, and every other strip is walked from east to west.
proc serpentine {group} {
  set strips {}
  foreach flop $group {
    dict lappend strips [expr {int([lindex $flop 2] / 20.0)}] $flop
  }
  set order {}
  set east 0
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $strip]]
    if {$east} {
      set row [lreverse $row]
    }
    set east [expr {!$east}]
    lappend order {*}$row
  }
  return $order
}

# clk_core is cut into four slabs of equal count from west to east.
set chains {}
set core_flops [lsort -real -index 1 $flops(clk_core)]
set count [llength $core_flops]
for {set chain 0} {$chain < 4} {incr chain} {
  lappend chains [serpentine [lrange $core_flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]]
}
foreach domain {clk_rxa clk_rxb clk_tx clk_cfg} {
  lappend chains [serpentine $flops($domain)]
}

# A chain must not end on a synchronizer's first stage, so such a flop swaps places with the
# nearest earlier flop that is not one.
proc first_stage {entry} {
  return [string match *stage1* [[lindex $entry 0] getName]]
}

set scan_in_bterms {}
set chain_index 0
foreach chain $chains {
  set length [llength $chain]
  if {$length == 0} {
    error "scan chain $chain_index is empty"
  }
  if {[first_stage [lindex $chain end]]} {
    for {set index [expr {$length - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $chain $index]]} {
        set last [lindex $chain end]
        lset chain end [lindex $chain $index]
        lset chain $index $last
        break
      }
    }
  }

  set previous [$block findNet "scan_in\[$chain_index\]"]
  if {$previous eq "NULL"} {
    error "scan_in\[$chain_index\] has no net"
  }
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $output connect $previous
    }
  }

  # scan_out leaves its tie net for the last flop's output
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match *conb* [[$tie getMaster] getName]] && [llength [lsearch -all -not -inline [lmap i [$tie getITerms] {$i getNet}] NULL]] <= 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "scan chain %d: %d flops, first %s, last %s" $chain_index $length \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr chain_index
}

# every scan input driven
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    error "[$inst getName] has an open scan input"
  }
}
