source flow/load.tcl
source $out/patch_nets.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set top_layer [lindex $signal_layers end]
set dbu [$block getDbUnitsPerMicron]

# The database escapes the brackets of the synthesized names.
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "sweep interval patch: no cell $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "sweep interval patch: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set before {}
foreach inst [$block getInsts] {
  lappend before $inst
}

set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# count end and wake_sweep
set end_net [pin_net [find_cell [lindex $patch_driver(end) 0]] [lindex $patch_driver(end) 1]]
set wake_net [pin_net [find_cell [lindex $patch_driver(wake) 0]] [lindex $patch_driver(wake) 1]]
set changed [list $end_net $wake_net]

# Each count bit keeps its value while a visit waits at the end of the interval, where the frozen
# logic clears it: the next state is the frozen one or-ed with end, wake_sweep and the count bit.
# Every gate reads wake_sweep itself, because its driver lies 1.4 mm west of the counter and a single
# gate input at the end of that wire broke the antenna side-area rule on met3 (9,608 against 4,869
# with diodes), where the antenna stage's reroute did not converge.
# A net never takes its cell's name: extraction then left such nets unannotated (two of 17 in a trial).
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_cell $patch_flop($bit)]
  set data_pin [$flop findITerm D]
  set frozen_net [pin_net $flop D]
  set count_net [pin_net $flop Q]
  lassign [$flop getLocation] x y
  set gate [new_cell a31o_1 u_seq.eco_next_gate_$bit $x $y]
  set next_net [odb::dbNet_create $block u_seq.eco_next_$bit]
  $data_pin disconnect
  [$gate findITerm A1] connect $end_net
  [$gate findITerm A2] connect $wake_net
  [$gate findITerm A3] connect $count_net
  [$gate findITerm B1] connect $frozen_net
  [$gate findITerm X] connect $next_net
  $data_pin connect $next_net
  lappend changed $frozen_net $count_net $next_net
}
global_connect

# legalize the new cells only
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set locked {}
foreach inst $before {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the changed nets
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "sweep interval patch: 16 cells added, [llength [lsort -unique $changed]] nets to route"
global_route -end_incremental -congestion_report_file $out/reports/patch_congestion.rpt

# The router can stop on a pin of an untouched net that has no access point (DRT-1231); that net
# loses its wires and the route starts again, as in the flow's repair rounds.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $route_end_iteration -or_seed 42 \
      -output_drc $out/reports/patch_drc.rpt -verbose 1
  } message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 4} {
    error $message
  }
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "sweep interval patch: [$net getName] routed again for $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "sweep interval patch: [check_antennas -report_file $out/reports/patch_antenna.rpt] antenna nets"
write_db $out/5_4_eco.odb
