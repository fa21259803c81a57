source flow/load.tcl
read_db $out/5_3_route.odb
set ::clock_tree_built 1
read_constraints
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

set block [ord::get_db_block]
set top_layer [lindex $signal_layers end]

# parasitics from the routed wires
foreach corner $corners {
  read_spef -corner $corner $out/5_3_route_$corner.spef
}

# the slack commands give seconds
proc show_slack {stage} {
  puts [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
}

show_slack "routed"
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/eco_hold_before.txt

# repair round
# A round runs for a setup or hold miss or for antennas that the router left. Only cells that the
# repair adds or resizes may move, and antenna diodes go into free sites with every placed cell
# locked.
proc lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set antenna_nets [check_antennas -report_file $out/reports/eco_antenna_before.rpt]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d antenna nets" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $antenna_nets]
# ECO_ROUND=0 writes the routed block as it is, for a first sign-off run while a round would take
# a full detailed route.
set round_wanted [expr {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND)}]
if {$round_wanted && ($setup_slack < 0 || $hold_slack < 0 || $antenna_nets > 0)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
  global_route -start_incremental
  if {$setup_slack < 0 || $hold_slack < 0} {
    repair_design
  }
  if {$setup_slack < 0} {
    repair_timing -setup -repair_tns 10 -max_iterations 300
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
  }

  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $changed cells changed"

  # antenna diodes from the routed wires
  if {$antenna_nets > 0} {
    set locked [lock_placed $block]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  global_route -end_incremental

  # detailed route
  # An incremental detailed route of this block stopped on pins without access points (DRT-1231)
  # on nets that it had not touched, so every signal net is routed again from its guides.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter 64 -or_seed 42 -output_drc $out/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $out/reports/eco_antenna.rpt
}

write_db $out/5_4_eco.odb
