source flow/load.tcl
read_db $out/5_6_eco.odb
set block [ord::get_db_block]
set top_layer [lindex $signal_layers end]

# nets that diodes did not protect
# A diode beside a gate protects it only if the router joins it to the same met1 piece. On the
# release run the router reached the diodes of one scan data pin through met2 and left the pin at the
# end of 210 um of met1 (ratio 941 against 400), so such a net is routed again above met1.
set report $out/reports/antenna_left.rpt
set antenna_nets [check_antennas -report_file $report]
set names {}
if {$antenna_nets > 0} {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
}
puts "antenna route: [llength $names] nets over the rule"

# nets that the extraction of the third round's database found open are routed again with them
set open_nets [read_open_nets $out/5_6_eco_open.txt]
puts "antenna route: [llength $open_nets] open nets"
foreach name $open_nets {
  if {$name ni $names} {
    lappend names $name
  }
}

# The detailed router keeps met2 as its bottom layer too, since with met1 open it lays the same run
# again. Only the nets without wires are routed, and their pins are still reached from met1.
if {[llength $names] > 0} {
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal met2-$top_layer -clock met3-$top_layer
  global_route -end_incremental
  detailed_route -droute_end_iter $route_end_iteration -or_seed 42 \
    -output_drc $out/reports/antenna_route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $report]
  puts "antenna route: $antenna_nets nets over the rule after the route"
}

# more diodes
# A long met3 run can stay over the side-area rule with its diode in place (run 37: ratio 4,222
# against 3,130 at a nand2_1 input, and a diode_2 more raised the allowed ratio by 174 only), so
# each gate pin still over gets more diodes beside it, one in the first pass and twice as many in
# each pass after, placed with every other cell locked, and its net is routed again.
set diode_passes 4
set diode_number 0
for {set pass 1} {$pass <= $diode_passes && $antenna_nets > 0} {incr pass} {
  set stream [open $report]
  set pins {}
  set net_name ""
  set pin_name ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne "" && [lsearch -exact $pins $pin_name] < 0} {
      lappend pins $pin_name $net_name
    }
  }
  close $stream
  if {![llength $pins]} {
    error "$antenna_nets nets break the antenna rule, but the report names no pin over it"
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  foreach {pin_name net_name} $pins {
    set gate [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set net [$block findNet $net_name]
    lassign [$gate getLocation] x y
    for {set count 0} {$count < 1 << ($pass - 1)} {incr count} {
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] antenna_diode_[incr diode_number]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
    }
    lappend nets $net
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_end_iteration -or_seed 42 \
    -output_drc $out/reports/antenna_route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $report]
  puts "antenna route: [expr {[llength $pins] / 2 << ($pass - 1)}] diodes added, $antenna_nets nets over the rule after pass $pass"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets still break the antenna rule"
}
write_db $out/5_7_antenna.odb
