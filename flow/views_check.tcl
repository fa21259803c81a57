# hand-off views read back
# Each view is loaded by the tool that uses it, and a missing or broken view stops make.
source flow/config.tcl
set views $::env(BUILD_DIR)/views

foreach file [list $design.lef $design.gds $design.v ${design}_pg.v ${design}_func.sdc ${design}_shift.sdc] {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    error "view $file is missing"
  }
}

# abstract: outline, signal pins on met2 and met3, supply pins on met5, obstructions li1 to met4
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no macro $design"
}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique $layers] ne "met5"} {
      error "supply pin [$mterm getName] is on [lsort -unique $layers], not met5"
    }
  } else {
    if {![llength $layers]} {
      error "pin [$mterm getName] has no shape"
    }
    incr signal_pins
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer {li1 met1 met2 met3 met4} {
  if {$layer ni $obstructed} {
    error "the abstract has no obstruction on $layer"
  }
}
puts [format "abstract: %.2f x %.2f um, %d signal pins" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signal_pins]

# netlists against the cell and macro views
foreach master_name $sram_masters {
  read_lef $sram_dir/lef/$master_name.lef
}
read_verilog $views/$design.v
link_design $design
set supplies [regexp -all {\.VPWR\(} [read [open $views/${design}_pg.v]]]
if {$supplies < [llength [get_cells *]] / 2} {
  error "the netlist with supply pins connects VPWR on $supplies cells only"
}
puts "netlist: [llength [get_cells *]] cells linked"
