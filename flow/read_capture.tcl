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
