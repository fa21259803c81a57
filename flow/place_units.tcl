# unit membership
# Registers, clock gates and pin drivers carry their unit's module path, and synthesis names the
# logic between them after nothing. The registers of a unit with several areas are split between
# them by position, and every other cell joins the area whose registers and macros take the
# largest share of its fanout, provided that its unit takes at least nine tenths of it. A cone
# thus stays whole in the area of the registers it ends in. Cells whose cones end in several units, or
# in no unit (ports, the reset and clock control), are left free between the areas, as are the
# reset and scan trees.
proc unit_of {name} {
  foreach {unit prefixes} $::region_units {
    foreach prefix $prefixes {
      if {[string match $prefix.* $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {__(s?e?df|s?dlclkp|dl[rx])} [$master getName]]}]
}

proc unit_fences {{least_share 0.9}} {
  set block [ord::get_db_block]
  set exempt [string trim $::region_exempt "{}"]
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *tapvpwrvgnd* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set unit [unit_of $name]
    if {[regexp $exempt $name]} {
      set unit ""
      set kept($inst) 1
    }
    if {[is_endpoint $inst] || $unit ne ""} {
      set label($inst) [expr {$unit eq "" ? "*" : $unit}]
    } else {
      lappend logic $inst
    }
  }

  # registers between the areas of their unit
  set registers {}
  foreach {unit boxes} $::region_boxes {
    dict set registers $unit {}
  }
  foreach inst [array names label] {
    if {$label($inst) ne "*" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      dict lappend registers $label($inst) $inst
    }
  }
  set fences [split_fences $registers]
  foreach {name box insts} $fences {
    foreach inst $insts {
      set label($inst) $name
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [array names label] {
    set unit $label($inst)
    if {![dict exists $::region_boxes $unit]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    set distances [lmap box [dict get $::region_boxes $unit] {box_distance $box $x $y}]
    set label($inst) ${unit}_[lsearch $distances [tcl::mathfunc::min {*}$distances]]
  }

  # loads of each logic cell
  foreach inst $logic {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        lappend loads *
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
    set fanout($inst) [lsort -unique $loads]
  }

  # share of each area in the fanout, from the registers back through the logic
  foreach inst $logic {
    if {[info exists share($inst)]} {
      continue
    }
    set stack [list $inst]
    while {[llength $stack]} {
      set current [lindex $stack end]
      if {[info exists share($current)]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      set pending {}
      foreach load $fanout($current) {
        if {$load ne "*" && ![info exists label($load)] && ![info exists share($load)] && ![info exists open($load)]} {
          lappend pending $load
        }
      }
      if {[llength $pending]} {
        set open($current) 1
        lappend stack {*}$pending
        continue
      }
      set total [dict create]
      set count 0
      foreach load $fanout($current) {
        if {$load eq "*"} {
          set part {* 1.0}
        } elseif {[info exists label($load)]} {
          set part [list $label($load) 1.0]
        } elseif {[info exists share($load)]} {
          set part $share($load)
        } else {
          # a combinational loop
          set part {* 1.0}
        }
        if {![dict size $part]} {
          continue
        }
        incr count
        dict for {unit fraction} $part {
          if {[dict exists $total $unit]} {
            set fraction [expr {[dict get $total $unit] + $fraction}]
          }
          dict set total $unit $fraction
        }
      }
      set share($current) [dict map {unit fraction} $total {expr {$fraction / $count}}]
      unset -nocomplain open($current)
      set stack [lrange $stack 0 end-1]
    }
  }

  # each logic cell to the area of its largest share
  set placed [dict create]
  foreach {name box insts} $fences {
    dict set placed $name $insts
  }
  set free 0
  foreach inst $logic {
    set units [dict create]
    dict for {name fraction} $share($inst) {
      if {[regexp {^(.*)_\d+$} $name -> unit]} {
        if {[dict exists $units $unit]} {
          set fraction [expr {[dict get $units $unit] + $fraction}]
        }
        dict set units $unit $fraction
      }
    }
    set chosen ""
    dict for {unit fraction} $units {
      if {$fraction >= $least_share - 1e-6} {
        set most 0.0
        dict for {name part} $share($inst) {
          if {[string match ${unit}_* $name] && $part > $most} {
            set chosen $name
            set most $part
          }
        }
      }
    }
    if {$chosen ne "" && ![$inst isFixed] && ![info exists kept($inst)]} {
      dict lappend placed $chosen $inst
    } else {
      incr free
    }
  }
  puts "cells left free between the units: $free"
  set result {}
  foreach {name box insts} $fences {
    lappend result $name $box [dict get $placed $name]
  }
  return $result
}

# fences
# The placer holds a group to the bounding box of its region, so every fence is one rectangle.
# The registers of a unit with several areas are split between them by their spread positions,
# in shares of the areas' size, so that the gaps between the areas stay clear.
proc area_size {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

proc split_fences {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set fences {}
  foreach {unit boxes} $::region_boxes {
    set insts [dict get $members $unit]
    set room 0.0
    foreach box $boxes {
      set room [expr {$room + [area_size $box]}]
    }
    for {set index 0} {$index < [llength $boxes]} {incr index} {
      set box [lindex $boxes $index]
      set others [lrange $boxes [expr {$index + 1}] end]
      if {![llength $others]} {
        lappend fences ${unit}_$index $box $insts
        break
      }

      # cells nearest this area against the nearest of the areas left
      set ranked {}
      foreach inst $insts {
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
        set near [box_distance $box $x $y]
        set far [tcl::mathfunc::min {*}[lmap other $others {box_distance $other $x $y}]]
        lappend ranked [list $inst [expr {$near - $far}]]
      }
      set share [expr {[cell_area $insts] * [area_size $box] / $room}]
      set taken {}
      set rest {}
      set filled 0.0
      foreach entry [lsort -real -index 1 $ranked] {
        set inst [lindex $entry 0]
        if {$filled < $share} {
          lappend taken $inst
          set filled [expr {$filled + [cell_area [list $inst]]}]
        } else {
          lappend rest $inst
        }
      }
      lappend fences ${unit}_$index $box $taken
      set insts $rest
      set room [expr {$room - [area_size $box]}]
    }
  }
  return $fences
}

# The fullest area sets the target density of every fence.
proc fullest_area {fences} {
  set fullest 0.0
  foreach {name box insts} $fences {
    set utilization [expr {[cell_area $insts] / [area_size $box]}]
    puts [format "area %-12s %6d cells, %7.0f um2 in %7.0f um2 (%.0f%%)" $name \
      [llength $insts] [cell_area $insts] [area_size $box] [expr {100.0 * $utilization}]]
    set fullest [expr {max($fullest, $utilization)}]
  }
  return $fullest
}

# The placer counts every placement blockage against every region, which left each region's
# utilization negative and its overflow above 1 for good. The halos and channel blockages are
# therefore lifted while a fenced placement runs, and put back for legalization. The macros
# stay fixed and no unit area reaches a halo.
proc fence_units {fences} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::lifted_blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
  }

  foreach {name box insts} $fences {
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
}

# Repair and clock buffers join no unit, so the fences go before repair.
proc release_units {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  foreach box $::lifted_blockages {
    lassign $box x0 y0 x1 y1 soft
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
      $blockage setSoft
    }
  }
}
