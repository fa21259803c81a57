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
  if {$antenna_nets > 0} {
    error "$antenna_nets nets still break the antenna rule"
  }
}
write_db $out/5_7_antenna.odb
