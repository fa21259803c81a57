# unit membership
# Registers, clock gates and pin drivers carry their unit's module path, and synthesis names the
# logic between them after nothing. Such a cell joins the unit that most of its neighbours belong
# to, counted over nets of up to 40 pins and weighted by net size, until no cell changes.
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

proc unit_members {} {
  set block [ord::get_db_block]
  set exempt [string trim $::region_exempt "{}"]
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set unit [unit_of $name]
    if {$unit ne ""} {
      set label($inst) $unit
      if {![regexp $exempt $name] && ![$inst isFixed]} {
        lappend members($unit) $inst
      }
    } elseif {![$inst isFixed]} {
      lappend free $inst
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    set size [llength $insts]
    if {$size < 2 || $size > 40} {
      continue
    }
    foreach inst $insts {
      lappend neighbours($inst) [expr {1.0 / ($size - 1)}] $insts
    }
  }

  for {set round 0} {$round < 40} {incr round} {
    set changes {}
    foreach inst $free {
      if {![info exists neighbours($inst)]} {
        continue
      }
      set votes [dict create]
      foreach {weight insts} $neighbours($inst) {
        foreach other $insts {
          if {$other ne $inst && [info exists label($other)]} {
            set unit $label($other)
            if {[dict exists $votes $unit]} {
              dict set votes $unit [expr {[dict get $votes $unit] + $weight}]
            } else {
              dict set votes $unit $weight
            }
          }
        }
      }
      set best ""
      set most 0.0
      dict for {unit count} $votes {
        if {$count > $most} {
          set best $unit
          set most $count
        }
      }
      if {$best ne "" && (![info exists label($inst)] || $label($inst) ne $best)} {
        lappend changes $inst $best
      }
    }
    if {![llength $changes]} {
      break
    }
    foreach {inst unit} $changes {
      set label($inst) $unit
    }
  }

  foreach inst $free {
    if {[info exists label($inst)]} {
      lappend members($label($inst)) $inst
    }
  }
  return [array get members]
}

# fences
# The placer holds a group to the bounding box of its region, so every fence is one rectangle.
# A unit with several areas is first fenced in the box around them all, then split between its
# areas by position in shares of their size and placed again, so that the gaps between its
# areas stay clear.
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

proc unit_fences {members} {
  set fences {}
  foreach {unit boxes} $::region_boxes {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend fences $unit [list $x0 $y0 $x1 $y1] [dict get $members $unit]
  }
  return $fences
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

# The fullest unit area sets the target density of every fence.
proc fullest_area {members} {
  set fullest 0.0
  foreach {unit boxes} $::region_boxes {
    set room 0.0
    foreach box $boxes {
      set room [expr {$room + [area_size $box]}]
    }
    set utilization [expr {[cell_area [dict get $members $unit]] / $room}]
    puts [format "unit %-10s %6d cells, %7.0f um2 in %7.0f um2 (%.0f%%)" $unit \
      [llength [dict get $members $unit]] [cell_area [dict get $members $unit]] $room [expr {100.0 * $utilization}]]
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
