source flow/load.tcl
read_db $out/5_1_cts.odb

# mirroring of cells for shorter wires
# Run in the tree stage's session after its repair, the mirroring did not repeat between runs of the
# same database at the same thread count (34,409 or 34,410 cells, with the legalized database the
# same file both times), and the block built from it differed from there on. On the database as read
# from its file it gave the same file in twelve runs at 1 and 12 threads.
optimize_mirroring
set ::clock_tree_built 1
read_constraints
set_false_path -from [get_ports {scan_en test_mode}]

# SRAM antenna areas
# The macros' own LEFs give their input pins no gate area, so antenna repair would never see
# a net that ends at an SRAM. The areas come from the run-time LEF copies and are set on the
# masters already in the database.
foreach master $sram_masters {
  set lef [open $out/lef/$master.lef]
  set pin ""
  set pins 0
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
      set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
      set model [$mterm getDefaultAntennaModel]
      if {$model eq "NULL"} {
        set model [$mterm createDefaultAntennaModel]
      }
      $model addGateAreaEntry $area
      incr pins
    }
  }
  close $lef
  puts "$master: gate area on $pins pins"
}

# global route
# Signals stay on met1 to the top signal layer, and li1 is left to the cells' own wiring. The layer
# adjustments are set here and not before placement, because the placer would read them as
# congestion and inflate the cells.
set top_layer [lindex $signal_layers end]
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose

# timing on routed estimates
# Repair keeps a margin on slew and capacitance because the detailed routes run longer than the
# global ones and the diodes come later.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -repair_tns 10 -max_iterations 300
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
check_placement
global_connect

# antennas
# Diodes go in after timing repair, so that no rerouted net escapes the check, and repair aims
# below the limit because one diode did not always clear a long net into an SRAM. The slew that
# the diodes add is left to the ECO round, since a second electrical repair here buffered the SRAM
# read data on their detours and cost 3 ns of setup.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement
global_connect
set antenna_nets [check_antennas -report_file $out/reports/grt_antenna.rpt]

# reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/grt_setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/grt_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.txt
puts "global route: $antenna_nets antenna nets"
report_design_area

write_db $out/5_2_route_global.odb
