source flow/load.tcl
read_db $out/5_2_route_global.odb
set block [ord::get_db_block]

# detailed route
# The route stops after a fixed number of passes, because a block that has not converged by then
# is better sent back to global routing than left to run for hours. Run 08 was clean after 24.
set top_layer [lindex $signal_layers end]
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
detailed_route -droute_end_iter $route_end_iteration -or_seed 42 \
  -output_drc $out/reports/route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $out/reports/route_antenna.rpt]

# antennas left by the router
# Diodes go into free sites with every placed cell locked, and only the nets that get one are
# routed again.
if {$antenna_nets > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_route -droute_end_iter $route_end_iteration -or_seed 42 \
    -output_drc $out/reports/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $out/reports/route_antenna.rpt]
}
report_design_area

# A route that ends with violations is kept for inspection under another name, so that make does
# not take it for a finished stage.
set violations 0
if {[file size $out/reports/route_drc.rpt] > 0} {
  set report [open $out/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "detailed route: $violations violations, $antenna_nets antenna nets"
if {$violations > 0} {
  write_db $out/5_3_route_unfinished.odb
  error "detailed route ended with $violations violations"
}
write_db $out/5_3_route.odb
