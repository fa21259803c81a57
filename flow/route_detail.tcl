source flow/load.tcl
read_db $out/5_2_route_global.odb

# detailed route
set top_layer [lindex $signal_layers end]
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
detailed_route -droute_end_iter 64 -or_seed 42 \
  -output_drc $out/reports/route_drc.rpt -verbose 1
# Antennas that the router leaves are repaired in the ECO stage, together with any timing repair,
# so that one more detailed route serves both.
check_antennas -report_file $out/reports/route_antenna.rpt
report_design_area

write_db $out/5_3_route.odb
