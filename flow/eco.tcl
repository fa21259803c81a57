source flow/load.tcl
read_db $out/5_3_route.odb
set ::clock_tree_built 1
read_constraints
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

set block [ord::get_db_block]

# net names
# A net with an instance's name has its SPEF nodes (net:index) read as pins of that instance, and
# loses those parasitics, so such nets (the clk_core trunk's) are renamed before extraction.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"
set top_layer [lindex $signal_layers end]

# parasitics from the routed wires
# The technology LEF has no via resistance, so the kit's figures are set before extraction.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set via_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc read_parasitics {} {
  foreach corner $::corners {
    set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $::out/eco_$corner.spef
    read_spef -corner $corner $::out/eco_$corner.spef
  }
}

# the slack commands give seconds
proc show_slack {stage} {
  puts [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
}

read_parasitics
show_slack "routed"
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/eco_hold_before.txt

# repair round
# A round runs for a setup or hold miss or for antennas that the router left. Only cells that the
# repair adds or resizes may move, and only nets that touch them lose their wiring, so that the
# rest of the routed block stays as it is.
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
if {$setup_slack < 0 || $hold_slack < 0 || $antenna_nets > 0} {
  set before {}
  set locked {}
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

  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend moved $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set rewired 0
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  puts "eco: [llength $moved] cells changed, $rewired nets to route again"

  global_route -end_incremental
  # The antenna diodes go into free sites only: every placed cell is locked while they are added,
  # and each round makes one pass, since a later pass legalizes the whole block again.
  if {[llength $moved] > 0} {
    detailed_route -droute_end_iter 64 -or_seed 42 -output_drc $out/reports/eco_drc.rpt -verbose 1
  }
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    set locked [lock_placed $block]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_route -droute_end_iter 64 -or_seed 42 -output_drc $out/reports/eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $out/reports/eco_antenna.rpt
}

# The database is written before the parasitics are read again, since extraction drops the router's patches.
write_db $out/5_4_eco.odb

read_parasitics
show_slack "after eco"
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/eco_setup_after.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/eco_hold_after.txt
