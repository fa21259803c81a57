source flow/load.tcl
read_db $out/4_1_global.odb
read_constraints

# SRAM pin drivers
# Each strong inverter that drives an SRAM input is moved beside its pin, just outside the halo,
# so that the wire into the macro is short and its slew stays low. Global placement puts them
# next to their own drivers instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($macro_halo + $row_height) * $dbu)}]
# Repair in global placement may have buffered the long wire from a driver to its pin, and those
# buffers go, since the driver itself moves beside the pin.
proc macro_pin_path {inst} {
  set buffers {}
  set net [[$inst findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return [list $iterm $buffers]
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![regexp {__buf_\d+$} [[[$load getInst] getMaster] getName]]} {
      error "[$inst getName] drives no macro pin"
    }
    lappend buffers [[$load getInst] getName]
    set net [[[$load getInst] findITerm X] getNet]
  }
}

set drivers {}
set pin_buffers {}
foreach inst [$block getInsts] {
  if {[string match *_drv [$inst getName]]} {
    lappend drivers [$inst getName]
    lappend pin_buffers {*}[lindex [macro_pin_path $inst] 1]
  }
}
if {[llength $pin_buffers]} {
  remove_buffers {*}$pin_buffers
}
puts "SRAM pin buffers removed: [llength $pin_buffers]"

set pin_drivers 0
foreach name $drivers {
  set inst [$block findInst $name]
  lassign [macro_pin_path $inst] pin buffers
  if {[llength $buffers]} {
    error "$name still reaches its pin through [join $buffers]"
  }
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { $inst setLocation [expr {$x - $width / 2}] [expr {[$box yMin] - $halo}] }
    1 { $inst setLocation [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}] }
    2 { $inst setLocation [expr {[$box xMin] - $halo - $width}] $y }
    3 { $inst setLocation [expr {[$box xMax] + $halo}] $y }
  }
  incr pin_drivers
}
puts "SRAM pin drivers moved: $pin_drivers"

# Nets longer than 1.2 mm get repeaters, because scan chain ends and a few cross-die nets run
# that far and otherwise break the antenna ratio even with diodes.
estimate_parasitics -placement
repair_design -max_wire_length 1200

# legalize
# conb_1 next to some cells breaks npc.2, so it keeps one site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# timing in functional mode
# Setup is worst at the slow corner, so the worst slack and its total over both corners are the slow one's.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -scenes $slow_corner -path_delay max -group_path_count 20 -format end > $out/reports/place_endpoints.txt
report_checks -scenes $slow_corner -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt

write_db $out/4_place.odb
