# unit of every standard cell
# Registers, clock gates and macro pin drivers keep their module path in their names. The
# logic that synthesis left without a name is given the unit of the register it feeds, by a
# walk backwards through the netlist that starts from all named cells at once.
proc unit_of_name {name} {
  foreach {unit prefixes} $::region_units {
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc cell_units {} {
  set block [ord::get_db_block]
  set units [dict create]
  set seen [dict create]
  set front {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      dict set units [$inst getName] $unit
      lappend front $inst
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      set unit [dict get $units [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getId]]} {
          continue
        }
        dict set seen [$net getId] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $units $name] || [[$source getMaster] getType] ne "CORE"} {
          continue
        }
        dict set units $name $unit
        lappend next $source
      }
    }
    set front $next
  }
  return $units
}

# unit areas
# Each unit's cells are held to its area of the channel, as the floorplan plans it, with room left
# between the areas for the trunk, repair buffers and cells that belong to no unit. SRAM pin
# drivers and read-data registers are placed beside their macro pins instead.
proc unit_areas {units exempt} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $exempt {
    dict unset units $name
  }
  set area [dict create]
  dict for {name unit} $units {
    if {[regexp $::region_exempt $name]} {
      continue
    }
    set master [[$block findInst $name] getMaster]
    if {![dict exists $area $unit]} {
      dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach {unit boxes} $::region_boxes {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set room [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "area %-10s %8.0f um2 of cells in %9.0f um2, %.1f%%" $unit [dict get $area $unit] $room \
      [expr {100 * [dict get $area $unit] / $room}]]
  }
}

# units moved into their areas
# Global placement runs without fences, because its fence model counts every macro against every
# fence. The box that holds each unit's cells (without the outer 2% on each side) is then mapped
# linearly onto the first box of its area, which keeps every cell's neighbours, and every cell of
# no unit moves to the centre of the cells it connects to.
proc move_into_areas {units exempt} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $exempt {
    dict unset units $name
  }
  set members [dict create]
  dict for {name unit} $units {
    if {[regexp $::region_exempt $name]} {
      continue
    }
    dict lappend members $unit [$block findInst $name]
  }

  foreach {unit boxes} $::region_boxes {
    if {![dict exists $members $unit]} {
      continue
    }
    set cells [dict get $members $unit]
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set xs {}
    set ys {}
    foreach inst $cells {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set count [llength $cells]
    set xs_sorted [lsort -integer $xs]
    set ys_sorted [lsort -integer $ys]
    set low [expr {$count / 50}]
    set high [expr {$count - 1 - $count / 50}]
    set from_x0 [lindex $xs_sorted $low]
    set from_x1 [expr {max([lindex $xs_sorted $high], $from_x0 + 1)}]
    set from_y0 [lindex $ys_sorted $low]
    set from_y1 [expr {max([lindex $ys_sorted $high], $from_y0 + 1)}]
    set to_x0 [expr {$x0 * $dbu}]
    set to_x1 [expr {($x1 - 5.0) * $dbu}]
    set to_y0 [expr {$y0 * $dbu}]
    set to_y1 [expr {($y1 - $::row_height) * $dbu}]
    foreach inst $cells x $xs y $ys {
      set new_x [expr {$to_x0 + ($x - $from_x0) * ($to_x1 - $to_x0) / double($from_x1 - $from_x0)}]
      set new_y [expr {$to_y0 + ($y - $from_y0) * ($to_y1 - $to_y0) / double($from_y1 - $from_y0)}]
      $inst setLocation [expr {round(min(max($new_x, $to_x0), $to_x1))}] [expr {round(min(max($new_y, $to_y0), $to_y1))}]
    }
    puts [format "unit %s: %d cells from %.0f x %.0f um to its area" $unit $count \
      [expr {($from_x1 - $from_x0) / double($dbu)}] [expr {($from_y1 - $from_y0) / double($dbu)}]]
  }

  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {![dict exists $units [$inst getName]]} {
      lappend free $inst
    }
  }
  foreach pass {1 2} {
    foreach inst $free {
      set sum_x 0.0
      set sum_y 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [[$other getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr pins
          }
        }
      }
      if {$pins} {
        $inst setLocation [expr {round($sum_x / $pins)}] [expr {round($sum_y / $pins)}]
      }
    }
  }
  puts "cells of no unit moved to their neighbours: [llength $free]"
}

# read-data registers beside the macros
# SRAM read data arrives after the falling edge, so each dout pin drives only its capture register,
# which stands beside the pin, and the register's output runs to the logic. The register and the
# cells between pin and register are found from the pin and placed outside the halo, in a column
# that points away from the macro.
proc read_capture_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0 && $depth == 0} {
      return unused
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    lappend path $inst
    if {[regexp {__s?df} [[$inst getMaster] getName]]} {
      return $path
    }
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    if {$output eq ""} {
      return {}
    }
    set net [$output getNet]
  }
  return {}
}

proc place_read_capture {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($::row_height * $dbu)}]
  set halo [expr {round($::macro_halo * $dbu) + $step}]
  set placed {}
  set missing {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match dout* $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set path [read_capture_path $iterm]
      if {$path eq "unused"} {
        continue
      }
      if {![llength $path]} {
        lappend missing "[$macro getName]/$pin"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo}]
        set direction -1
      } else {
        set y [expr {[$box yMax] + $halo}]
        set direction 1
      }
      foreach inst $path {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set y [expr {$y + $direction * $step}]
      }
    }
  }
  if {[llength $missing]} {
    error "no capture register found behind [llength $missing] read-data pins: [lrange $missing 0 4]"
  }
  return $placed
}
