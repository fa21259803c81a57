source flow/load.tcl
read_db $out/3_pdn.odb

# constraints, every name matched
utl::teeStringBegin
read_constraints
set sdc_messages [utl::teeStringEnd]
if {[regexp {not found} $sdc_messages]} {
  error "the constraints name objects that the netlist does not have"
}

# read-data registers
source flow/read_capture.tcl
set capture [place_read_capture]
puts "read-data cells beside their pins: [llength $capture]"

# global placement
# The channel between the macro rows is less than a fifth full. A target density a little above
# that makes placement spread the units over the channel towards their pins and macros, instead
# of packing them into one cluster in its middle. PLACE_UNITS=1 fences each unit in its planned
# area instead (flow/place_units.tcl), at the fullest area's utilization plus the margin; on
# release 1.0's netlist that held every unit but read -11.94 ns at ss after placement (run 16).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set place_units [expr {[info exists ::env(PLACE_UNITS)] && $::env(PLACE_UNITS)}]
if {$place_units} {
  source flow/place_units.tcl
  set members [unit_members]
  set place_density [expr {[fullest_area $members] + $place_density_margin}]
  puts [format "placement density %.2f, units fenced" $place_density]
} else {
  set free_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set halo [expr {2.0 * $macro_halo * $dbu}]
      set free_area [expr {$free_area - ([$master getWidth] + $halo) * ([$master getHeight] + $halo)}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set place_density [expr {$cell_area / $free_area + $place_density_margin}]
  puts [format "channel density %.3f, placement density %.2f" [expr {$cell_area / $free_area}] $place_density]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# A fenced placement runs twice: each unit first in the box around all its areas, then split
# between its areas, each part in a rectangle of its own, from the first pass's positions.
set place_options {}
if {$place_units} {
  fence_units [unit_fences $members]
  global_placement -density $place_density
  release_units
  fence_units [split_fences $members]
  set place_options -skip_initial_place
}

# The continuous-integration run places without the timing-driven rounds, which take most of the
# stage's time and change none of the checks that it makes on this database.
if {$::env(GLOBAL_TIMING_DRIVEN)} {
  global_placement {*}$place_options -timing_driven -density $place_density
} else {
  global_placement {*}$place_options -density $place_density
}
if {$place_units} {
  release_units
}
foreach inst $capture {
  $inst setPlacementStatus PLACED
}

# tie cells
# Synthesis leaves one tie cell for each constant value, so every constant pin gets a tie cell of its own.
set tie_library [get_name [get_property [lindex [get_lib_cells */[lindex $tie_cell 0]] 0] library]]
foreach port [lrange $tie_cell 1 2] {
  repair_tie_fanout $tie_library/[lindex $tie_cell 0]/$port
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
global_connect

# macros legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "$name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
}

# supplies connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# endpoints constrained
# Scan inputs that no chain drives yet are left out until the chains are stitched.
set floating 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr floating
  }
}
check_setup -verbose -unconstrained_endpoints > $out/reports/unconstrained.txt
set endpoints {}
foreach line [split [read [open $out/reports/unconstrained.txt]] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    lappend endpoints $pin_name
  }
}
set others [lsearch -all -inline -not -glob $endpoints */SCD]
if {[llength $others] || [llength $endpoints] > $floating} {
  error "[llength $endpoints] unconstrained endpoints, [llength $others] of them besides open scan inputs: [lrange $others 0 4]"
}

source flow/scan_chains.tcl

write_db $out/4_1_global.odb
