source flow/load.tcl
read_db $out/5_2_route_global.odb

# detailed route
set top_layer [lindex $signal_layers end]
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
detailed_route -droute_end_iter 64 -or_seed 42 \
  -output_drc $out/reports/route_drc.rpt -verbose 1
write_db $out/5_3_route.odb

# antennas left by the router
# Each round adds diodes where a routed net still breaks the ratio and routes the change again.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $out/reports/route_antenna.rpt]} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
  global_connect
  detailed_route -droute_end_iter 64 -or_seed 42 \
    -output_drc $out/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $out/reports/route_antenna.rpt
report_design_area

write_db $out/5_3_route.odb
